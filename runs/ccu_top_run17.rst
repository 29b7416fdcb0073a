Top run 16's sign-off, the ECO in a session of its own, and top run 17
======================================================================

Sign-off of top run 16
----------------------

Top run 16 (record ``ccu_top_run16.rst``) is the top built from synthesis
at commit 59e2abf on bank run 12's views, in one ``make`` call of 5 h 27
min to GDS with one ECO round. Its build folder was made ``build/ccu_top``
and ``signoff run signoff/ccu_top.toml -j 8 --record`` ran on it at commit
95fe66d, with the own checks beside it. The whole run took 62 minutes, of
which the kit's DRC deck took 3,714 s::

    PASS  drc          3 of 3 items passed, 3714 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ccu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` wrote its figures to ``runs/signoff.csv``, so the rows of
``ccu_top`` there are top run 16's.

=====================================  ==============================  ==============================
Figure                                 Top run 15                      Top run 16
=====================================  ==============================  ==============================
setup at SS (sign-off)                 +13.8 ps                        +20.4 ps
hold at SS, TT, FF (sign-off)          +18.1, +10.8, +5.0 ps           +21.9, +12.0, +5.0 ps
worst slew pin, SS and FF              317.1 ps and 316.2 ps (at FF    316.1 ps (``_38126_/A2``) and
                                       in the scan enable tree)        309.9 ps (``_37578_/A``)
worst capacitance                      19.02 fF                        17.45 fF (``_41247_/Y``)
port skew of ``clk``, SS               passes                          44.3 ps against 58.8 ps
clock slew at every tree pin           56.8 ps at SS                   54.2 ps at SS, 47.4 ps at TT
(``make clock-slew``)                                                  and FF
flat timing (``make flat-timing``)     setup +12.7 ps at SS, hold      setup +20.4 ps at SS, hold
                                       +0.8 ps at FF                   +0.8 ps at FF
standard-cell area                     8,208.0 um2                     8,331.1 um2
cells in the routed top                51,116                          51,943
SLVT share with the partitions         19.02%                          18.95%
=====================================  ==============================  ==============================

Flat timing's worst hold at FF is at a scan input inside ``u_bank_4``
(``u_bank_4/u_queue/g_entry[6].stored[126]``). The own checks ran on the
same build and all passed: ``clock-slew`` (713 s), ``flat-timing`` (1,344
s), ``level-metrics``, ``upf-read``, ``reset-xsim-top`` (43 reset cycles,
400 after), ``scan-flush-full`` (all 21 chains), ``clamp-xsim`` (13,031
cycles, 20,617 always-on state elements), ``ir-final-top`` and
``ir-maps``. The static drop is the same as on top run 15 to the
hundredth of a percent, since the power grid, the bumps and the power of
the partitions are the same.

The ECO in a session of its own
-------------------------------

Each ECO round of the top takes over an hour, because its detailed route
sweeps the whole top in its first two passes, as the route did: on top run
16 the ECO round's passes took 31 min 12 s and 32 min 48 s on 14 threads
(6 h 32 min and 6 h 54 min of CPU time), against 32 min 56 s for the
route's own first pass. In the route session the router ripped up and
routed again the nets that it had routed itself.

The router's source gives it an incremental mode: when the nets that it
reads already carry wires, its first three passes route only the nets
without wires. A trial
(``flow/ccu_top/trials/eco_fresh_session.tcl``) read top run 16's routed
database (``7_route.odb``, before its ECO) in a session of its own,
removed the wires of 40 synthesized data nets of two to five pins,
cleared the guides of every net that kept its wires, and routed globally
and in detail on six threads, beside top run 16's sign-off run and own
checks (load about 20 on 15 cores)::

    probe: 52243 signal nets, 52223 with wires, 52223 with guides
    probe: removed wires of 40 nets
    probe: cleared guides of 52183 routed nets
    probe: global route 9 s
    probe: after global route 40 nets with guides
    [INFO DRT-0184] Done with 224 vertical wires in 16 frboxes and 171 horizontal wires in 9 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:06:32, memory = 10808.86 (MB).
        Completing 20% with 169 violations.
        elapsed time = 00:16:52, memory = 15795.38 (MB).
        ...
        Completing 70% with 541 violations.
        elapsed time = 00:48:29, memory = 16813.28 (MB).

The global router routed only the 40 nets, and track assignment took
only their wires (the ECO round of top run 16 assigned 269,820 vertical
wires, the whole design). The first pass still went over the whole top,
and more slowly than the route session's, and it reported 541 violations
at 70% for 40 nets routed again. The trial was stopped there, after 48
minutes of that pass. Where those violations lie was not read, so whether
the router reads the stored wires' patches differently, or meets rules
on the wires it keeps, is not known. An ECO in a session of its own is
not faster on this router, and the ECO stays in the route session.

The cost of an ECO round therefore has to be avoided at its causes, the
misses that appear only on the extracted layout.

Changes to the global route stage
---------------------------------

On top run 16 the first extraction started an ECO round for two misses:
hold at FF, -2.2 ps at ``u_bank_7/scan_in[0]``, and seven pins on two
functional nets over the slew limit, each net driven by an x1 gate over
a long wire (record ``ccu_top_run16.rst``). The global route stage now
(commit 5dca8e0):

- repairs slew 20% inside the limit and capacitance 10% inside, since the
  global-route electrical report had shown no violator on those nets and
  the extraction read up to 343.6 ps on them;
- repairs hold again on the new global routes until both corners keep 8
  ps (5 ps before), with a margin of 12 ps in these passes (8 ps before),
  at most three times (twice before). On top run 16 each legalization and
  new global route took 5 to 11 ps back at FF, and the detailed route 5 ps
  more.

Top runs 17 and 18: the global route stage
------------------------------------------

Top run 17 took top run 16's clock tree database through the global route
stage of commit 5dca8e0, on bank run 12's views, beside top run 16's
own checks and views. The repair by slew with its 20% margin found 151 violations
and put 497 buffers in 252 nets (top run 16: 50, and 414 in 216 nets).
Each hold pass was followed by a global route of the whole top from
scratch, and hold at FF did not converge::

    repaired_global_route fast: WNS 274.3 ps, TNS 0.0 ps, hold -2.7 ps, clock slew 49.4 ps
    [INFO RSZ-0046] Found 2722 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 371 hold buffers.
    hold_repair_1 slow: WNS 6.9 ps, TNS 0.0 ps, hold 17.9 ps, clock slew 59.1 ps
    hold_repair_1 fast: WNS 278.3 ps, TNS 0.0 ps, hold 1.5 ps, clock slew 49.6 ps
    hold_repair_2 fast: WNS 271.9 ps, TNS 0.0 ps, hold 1.3 ps, clock slew 49.2 ps
    hold_repair_3 slow: WNS 7.4 ps, TNS 0.0 ps, hold 19.3 ps, clock slew 60.0 ps
    hold_repair_3 fast: WNS 278.4 ps, TNS 0.0 ps, hold -3.4 ps, clock slew 49.0 ps

Every pass brought hold back to its 12 ps margin, and every new global
route took it back to near zero, since each pass routed every net again,
the clock nets too: the clock slew at SS moved between 55.7 and 60.0 ps
from one pass to the next, with no change to the tree. Hold at FF would
have started an ECO round, and so would the clock slew of 60.0 ps. Top run
17 was stopped in its first detailed-route pass, and its global route is
the cause that the next change removes.

The hold passes now route again only the nets that they change
(``global_route -start_incremental`` before the repair and
``-end_incremental`` after the legalization), with a margin of 10 ps
(commit b6d0b23). The incremental router had stopped on GRT-0229 in top
run 8 after the whole repair, and the first global route after the repair
stays a route from scratch. Top run 18 took top run 16's clock tree
database through this stage in 37 minutes on 4 threads::

    repaired_global_route slow: WNS 4.5 ps, TNS 0.0 ps, hold 14.8 ps, clock slew 55.7 ps
    repaired_global_route fast: WNS 274.3 ps, TNS 0.0 ps, hold -2.7 ps, clock slew 49.4 ps
    [INFO RSZ-0046] Found 1780 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    hold_repair_1 slow: WNS 6.2 ps, TNS 0.0 ps, hold 23.8 ps, clock slew 55.7 ps
    hold_repair_1 fast: WNS 274.3 ps, TNS 0.0 ps, hold 6.2 ps, clock slew 49.4 ps
    [INFO RSZ-0046] Found 8 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    hold_repair_2 slow: WNS 6.2 ps, TNS 0.0 ps, hold 25.7 ps, clock slew 55.7 ps
    hold_repair_2 fast: WNS 274.3 ps, TNS 0.0 ps, hold 10.0 ps, clock slew 49.4 ps

Two passes of 11 and 7 hold buffers took hold at FF from -2.7 ps to +10.0
ps, and the clock slew kept its figure. The stage ended with no overflow
and an empty electrical report.

==========================================  ==============  ==============  ==============
Global route stage, end                     Top run 16      Top run 17      Top run 18
==========================================  ==============  ==============  ==============
hold passes                                 2, from         3, from         2, incremental
                                            scratch         scratch
hold at FF                                  +2.9 ps         -3.4 ps         +10.0 ps
hold at SS                                  +18.2 ps        +19.3 ps        +25.7 ps
setup at SS                                 +14.0 ps        +7.4 ps         +6.2 ps
clock slew at SS                            53.7 ps         60.0 ps         55.7 ps
stage wall time                             2,368 s         3,285 s         2,218 s
==========================================  ==============  ==============  ==============

Top run 18: the detailed route and the first extraction
-------------------------------------------------------

Top run 18's detailed route converged in seven passes and 2 h 9 min on 14
threads (16,992, 2,277, 1,352, 27, 3, 3 and 0 violations), with the
project's CI run, at the lowest priority, beside its first pass. Top run
16's took 2 h 31 min. The first extraction of the ECO then read::

    eco_1 slow: WNS 1.1 ps, TNS 0.0 ps, hold 8.7 ps, clock slew 54.0 ps
    eco_1 fast: WNS 287.7 ps, TNS 0.0 ps, hold -6.3 ps, clock slew 45.5 ps
    eco_1 typical: hold -0.4 ps
    eco round 1: 70 new or changed cells, 140 nets routed again

Hold fell by 16 to 17 ps from the global routes at both corners (+25.7 to
+8.7 ps at SS, +10.0 to -6.3 ps at FF), against 5 ps at FF on top run 16.
A probe of the routed database with the extraction's SPEF
(``report_checks -path_delay min`` at SS and FF, the partitions' views
derated as in the stage) gives the worst endpoints::

    slow: u_front.u_ingress.skid_event[59]$_DFFE_PP_/D   8.7 ps
          u_front.u_ingress.skid_event[92]$_DFFE_PP_/D  11.4 ps
          u_front.u_ingress.skid_event[82]$_DFFE_PP_/D  16.9 ps
    fast: u_front.u_ingress.skid_event[59]$_DFFE_PP_/D  -6.3 ps
          u_front.u_ingress.skid_event[82]$_DFFE_PP_/D  -4.8 ps
          u_front.u_ingress.skid_event[92]$_DFFE_PP_/D  -3.5 ps
          u_bank_7/scan_in[0]                           -1.0 ps

The misses lie on one class of path: the ingress skid buffer's registers,
loaded from the ``s_axis_tdata`` ports. The same endpoint is the worst at
both corners, so the fall is systematic there. The worst path at FF::

    302.5   u_collector.u_queue_1.g_entry[2].value[131]$_DFF_P_/CLK   (the port budgets' reference register)
    304.2 v s_axis_tdata[63] (in)
    320.7 v input5197/Y (BUFx2_ASAP7_75t_L)
    354.8 v _48893_/Y (AO21x1_ASAP7_75t_SL)
    355.0   data arrival time
    346.1 ^ u_front.u_ingress.skid_event[59]$_DFFE_PP_/CLK, behind clkbuf_leaf_69_clk_regs
    361.3   data required time (10.0 ps uncertainty, 5.2 ps hold time)
     -6.3   slack (VIOLATED)

The input delay counts from the clock of a register in the collector's
queue, behind its entry's clock gate, and the skid register is clocked 44
ps after it, so the hold of these paths rests on the difference between
two branches of the tree as much as on the 50 ps of data path.

A second probe timed the same path on top run 18's global route database
(``7_1_grt.odb``), with the parasitics estimated from the global routes
stored in it (``estimate_parasitics -global_routing``), and read +10.6 ps
at FF, as the stage had. Side by side at FF:

=====================================================  ==============  ==============
Point of the path                                      Global routes   Extracted
=====================================================  ==============  ==============
reference register's clock pin (launch of the budget)  327.1 ps        302.5 ps
data path, port to the skid register                   52.5 ps (rise)  52.5 ps (fall)
skid register's clock pin (capture)                    363.7 ps        346.1 ps
library hold time                                      -4.7 ps (rise)  +5.2 ps (fall)
slack                                                  +10.6 ps        -6.3 ps
=====================================================  ==============  ==============

The data path kept its delay. Both clock branches came out earlier once
extracted, the gated branch to the reference register by 24.6 ps and the
skid register's by 17.6 ps, so the skew between them took 7.0 ps of the
slack. The rest comes from the falling data edge, whose hold time is 9.9
ps greater than the rising edge's, and which the global routes did not
show as the worst. The estimate of the clock nets on the global routes is
therefore too slow, and unevenly so between a gated branch and a plain
one.

A third probe took the clock arrival at each of the 11,277 clock pins of
``clk`` (registers and partition clock pins) in the same two ways, the
least arrival (FF) and the greatest (SS), and compared them pin by pin:

==================================  ==================================  ==================================
Extracted less global routes        least arrival (FF)                  greatest arrival (SS)
==================================  ==================================  ==================================
mean, standard deviation            -21.6 ps, 3.3 ps                    -42.5 ps, 4.8 ps
range over the pins                 -29.1 to -13.3 ps                   -54.0 to -27.9 ps
by block, mean at FF                ``u_column_2`` -26.6 ps,            --
                                    ``u_collector`` -24.3 ps,
                                    ``u_front`` -19.1 ps, partition
                                    clock pins -15.8 ps
==================================  ==================================  ==================================

Every clock pin arrives earlier once extracted, by 13 to 29 ps at FF, so
the global-route parasitics of the clock nets are too slow throughout
the tree, and the spread of that error between branches (16 ps at FF)
moves the hold of every path between two branches. The probes were run
by hand; ``flow/ccu_top/trials/hold_paths.tcl`` gathers the reports of
the first two into one script, and ``flow/ccu_top/trials/clock_arrival.tcl``
is the third. The ECO
round that followed (56 hold buffers, 14 repair buffers) is the one that
the change to the stage was meant to avoid, so top run 18 does not
shorten ``make signoff``.

Top run 18: the ECO round and its end
-------------------------------------

The ECO round put in 56 hold buffers and 14 repair buffers and routed 140
nets again, in four passes (368, 9, 9 and 0 violations). The second
extraction closed the stage::

    eco_2 slow: WNS 1.1 ps, TNS 0.0 ps, hold 24.6 ps, clock slew 54.0 ps
    eco_2 fast: WNS 287.6 ps, TNS 0.0 ps, hold 5.0 ps, clock slew 45.5 ps
    eco_2 typical: hold 12.8 ps
    eco: ended after 1 rounds of repair

No pin read over the slew or capacitance limit. The route stage took
12,539 s (3 h 29 min; top run 16: 3 h 54 min), and the finish and GDS
205 s. Setup at SS keeps only 1.1 ps, against 20.4 ps on top run 16.

``signoff run signoff/ccu_top.toml -j 10`` on top run 18 gave SIGNOFF
PASS, 29 checks in 57 minutes, with setup +1.1 ps at SS and hold +5.0 ps
at FF. Its ``record`` figures were not kept in ``runs/signoff.csv``, which
holds top run 16's. The own checks on top run 18 all passed beside it:
clock slew 54.0 ps at SS, flat timing setup 0.0 ps at SS in ``eight_bank``
(at ``u_front.u_ingress.port_event[4]``) and hold +0.8 ps at FF, the scan
flush, both reset simulations, the clamp simulation, level metrics
(18.90% SLVT with the partitions) and the UPF read. The IR checks and the
views were not run on it. Main's flow builds top run 18 from top run 16's
clock tree, so top run 18 is the signed-off top that main's global route
stage gives; its setup margin is nil in flat timing.

Views of top run 16
-------------------

``make views`` and ``make views-readback`` ran on top run 16 with bank
run 12 after its sign-off run, and every comparison passed, the nearest
to its tolerance being the setup at the partition scan inputs at SS
(48.1 ps apart against 50 ps). The readback then gained a comparison of
the timing models' clock insertion, the least minimum and the greatest
maximum clock tree path of each clock, with the latency that OpenSTA
reports on the partition views with the partitions' own clock tree paths
counted in (tolerance 2 ps). On top run 16 it fails for ``clk``::

    readback view=timing item=SS.insertion.clk.min reference="443.5 ps" view_value="333.7 ps, off by 109.8 ps, tolerance 2.0 ps" result=fail
    readback view=timing item=SS.insertion.clk.max reference="635.3 ps" view_value="635.3 ps, off by 0.0 ps, tolerance 2.0 ps" result=pass
    readback view=timing item=TT.insertion.clk.min reference="339.0 ps" view_value="257.5 ps, off by 81.5 ps, tolerance 2.0 ps" result=fail
    readback view=timing item=TT.insertion.clk.max reference="464.1 ps" view_value="283.7 ps, off by 180.4 ps, tolerance 2.0 ps" result=fail
    readback view=timing item=FF.insertion.clk.min reference="279.4 ps" view_value="214.0 ps, off by 65.4 ps, tolerance 2.0 ps" result=fail
    readback view=timing item=FF.insertion.clk.max reference="378.1 ps" view_value="234.1 ps, off by 144.0 ps, tolerance 2.0 ps" result=fail

and passes for ``ring_clk`` (0.1 ps at most). The least insertion of
``clk`` falls short by exactly the partition view's own minimum clock tree
path at each corner (109.8, 81.5 and 65.4 ps), so the model writer leaves
out the partition's internal clock latency where the least latency ends
at a partition's clock pin. The shortfall of the greatest insertion at TT
and FF is not explained by that alone. Top run 15's TT model had given
241.4 to 458.9 ps, against 234.8 to 481.8 ps from the timer on the
database without the partitions' internal latency (a probe of that run,
not the readback).

A fix was tried and not kept: the model's clock tree paths written again
from ``report_clock_latency -include_internal_latency`` in the session
that writes the model, which reads the routed database. That session gave
426.8 to 667.1 ps at SS and 326.2 to 486.3 ps at TT, 13 to 32 ps away from
the readback's figures on the written netlist (443.5 to 635.3 ps and 339.0
to 464.1 ps), while the port slacks of the two agree within 1 ps. Why the
two sessions give different clock latencies was not found, so the
readback would still have failed, and the integration notes give the
readback's figures for the chip's clock tree to be balanced on.
