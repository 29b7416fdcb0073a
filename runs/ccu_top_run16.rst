Top run 16 and bank run 14: the wall time of make signoff
==========================================================

``make signoff`` must rebuild both levels from a clean checkout and judge
them within six hours on this machine (15 cores). Timed stage by stage on
top runs 13 to 15 and bank run 13, it would have taken about seven and a
half hours::

    bank run 13   route stage with its ECO       3,993 s   4 threads
    top run 15    clock tree                      1,419 s   4 threads (top run 13)
    top run 15    global route and repair         1,451 s   4 threads (top run 14)
    top run 15    detailed route and two ECO     16,362 s   14 threads
                  rounds
    top run 15    sign-off                        63 min    8 cores

Two stages dominate. The partition's detailed route ran on four threads
while nothing else could run, because the top waits for its views. The
top's route stage spent 2 h 18 min of its 4 h 33 min in two ECO rounds,
and each round routes the whole top again. The first round of top run 15
was started by hold at FF (-4.7 ps on the first extraction) and by six
test enable pins over the slew limit, and the second by the load that the
first round's split added one level up the scan enable tree
(``ccu_top_run15.rst``).

Changes
-------

The partition's route stage runs on 14 threads, pinned (commit 0a63e69).

The top's placement splits every net of the ``scan_enable`` and
``scan_mode`` trees that drives more than 40 loads, until none does, and
each twin stands at the middle of its loads (commit 2046822). On top run
16 the first pass split 192 nets, and the second found none::

    test control trees, pass 1: 192 nets over 40 loads split

The global route stage repairs hold against the partition views' early
derate of 0.90, which the ECO judges by, and repairs hold again on the new
global routes, at most twice, until both corners keep 5 ps (commit
59e2abf). On top run 15 hold at SS fell from +13.5 ps on the repaired
global routes to +3.4 ps on the first extraction, most of it on paths
from the partitions, because only the ECO applied that derate.

A clock-only ECO round now starts above 59 ps of clock slew, 1 ps inside
the limit of 60 ps, in place of 57 ps. A round started for another miss
still sizes the tree to 57 ps. The first global route of top run 16 read
57.9 ps at SS, which with the old threshold would have started a round on
its own if the routed tree had kept it.

The top's sign-off in ``make signoff`` runs on 10 cores, from 8.

Bank run 14
-----------

Bank run 14 is the partition built from scratch at commit 0a63e69 in a
folder of its own, with top run 16's first stages and the top's release
sign-off run beside it (load average about 17 on 15 cores). Its final DEF
and netlist are identical to bank run 12's, and its SPEF differs only in
its date line. The detailed route repeated bank run 12's passes exactly
(2,939, 247, 196, 8, 3 and 3 violations after the first six). Bank run 12's
sign-off therefore stands for bank run 14.

=================================  ==============  ==============
Stage                              Bank run 13     Bank run 14
=================================  ==============  ==============
synthesis to placement             --              242 s
clock tree, global route           --              134 s
route stage with ECO               3,993 s (4      2,112 s (14
                                   threads)        threads)
finish and GDS                     79 s            60 s
whole partition                    --              42 min
=================================  ==============  ==============

Top run 16
----------

Top run 16 is the top built from synthesis at commit 59e2abf on bank run
12's views, in a folder of its own. Bank run 14 and the release sign-off
run shared the machine with its first stages, and the project's CI run
(20 minutes) with its first two detailed-route passes.

The global route stage read, after its first repair and after each
further hold repair::

    repaired_global_route slow: WNS 0.6 ps, TNS 0.0 ps, hold -3.2 ps, clock slew 57.9 ps
    repaired_global_route fast: WNS 273.1 ps, TNS 0.0 ps, hold -2.9 ps, clock slew 50.7 ps
    [INFO RSZ-0046] Found 1094 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 712 hold buffers.
    hold_repair_1 slow: WNS -2.1 ps, TNS -2.1 ps, hold 19.3 ps, clock slew 53.5 ps
    hold_repair_1 fast: WNS 278.7 ps, TNS 0.0 ps, hold 1.4 ps, clock slew 46.6 ps
    [INFO RSZ-0046] Found 219 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 171 hold buffers.
    hold_repair_2 slow: WNS 14.0 ps, TNS 0.0 ps, hold 18.2 ps, clock slew 53.7 ps
    hold_repair_2 fast: WNS 269.5 ps, TNS 0.0 ps, hold 2.9 ps, clock slew 48.1 ps

Each repair reached its 8 ps margin, and each legalization and new global
route took 5 to 11 ps of it back at FF, so the stage ended at +2.9 ps,
short of the 5 ps that it aimed to keep. The detailed route converged
without a cap, as on top run 15, and the first extraction of the ECO
read::

    eco_1 slow: WNS 21.3 ps, TNS 0.0 ps, hold 18.8 ps, clock slew 54.2 ps
    eco_1 fast: WNS 283.5 ps, TNS 0.0 ps, hold -2.2 ps, clock slew 47.4 ps
    eco_1 typical: hold 9.4 ps

    place3506/A                           320.00  343.63  -23.63 (VIOLATED)
    u_front.u_entries.g_entry[9].u_identity_gate.u_icg/ENA  320.00  331.15  -11.15 (VIOLATED)

The scan enable tree no longer reads over the slew limit, and hold at SS
kept its figure from the global routes (+18.2 ps there, +18.8 ps
extracted). Hold at FF missed by 2.2 ps at ``u_bank_7/scan_in[0]``, and
seven pins of functional nets read over the slew limit, the worst 343.6
ps at the input of a buffer that the placement's repair inserted. Either
starts an ECO round, which put in 62 hold buffers and 16 repair buffers
and routed 155 nets again.

==========================================  ==============================  ==============================
Stage                                       Top run 15                      Top run 16
==========================================  ==============================  ==============================
synthesis to scan                           --                              366 s
placement                                   862 s (top run 11)              1,146 s
clock tree                                  1,419 s (top run 13)            1,540 s
global route and repair                     1,451 s (top run 14)            2,368 s, two more hold repairs
detailed route                              1 h 59 min, 7 passes            2 h 31 min, 7 passes
                                            (17,285 to 0)                   (17,052, 2,345, 1,154, 41,
                                                                            3, 3, 0)
first extraction, FF hold                   -4.7 ps                         -2.2 ps
first extraction, pins over the slew limit  6 (scan enable tree)            7 (functional nets)
ECO rounds                                  2 (1 h 12 min and 1 h 6 min)    1 (1 h 12 min: 384, 12, 12, 0
                                                                            violations)
route stage                                 4 h 33 min                      3 h 54 min
==========================================  ==============================  ==============================

The detailed route of top run 16 took 32 min longer than top run 15's. Its
third and fourth passes took 33 and 16 minutes against 26 and 14, and
three violations at the supply straps (a short on M2 and two spacing
violations against ``VSS`` on M3 and M4) held for two passes and went only
in a seventh pass of 11 minutes.

Result
------

The second extraction closed the ECO after one round::

    eco_2 slow: WNS 20.4 ps, TNS 0.0 ps, hold 18.8 ps, clock slew 54.2 ps
    eco_2 fast: WNS 283.6 ps, TNS 0.0 ps, hold 5.0 ps, clock slew 47.4 ps
    eco_2 typical: hold 12.0 ps
    eco: ended after 1 rounds of repair

No pin read over the slew or capacitance limit.

.. image:: ccu_top_routed_16.png

The picture is the final database of top run 16 (``make image-top``). The route stage took 3 h
54 min (14,025 s), 39 minutes less than top run 15's, and the finish 176
s. From synthesis to GDS, top run 16 took 5 h 27 min in one ``make``
call. It reached its final database at the end of the session, and
neither sign-off nor the own checks were run on it.

What is left
------------

With this flow one ``make signoff`` run would take about seven hours:
the partition about 40 minutes, the top's stages to the global route
about 1 h 30 min, its detailed route 2 to 2.5 hours, one ECO round over
an hour, the finish a few minutes, and the top's sign-off about an hour.
The top's detailed route and the ECO round dominate. Two causes of the
ECO round remain. Each legalization and new global route of hold buffers
takes 5 to 11 ps back at FF, so the global route stage does not reach the
margin that would carry hold through detailed routing. And weak gates on long
wires read over the slew limit once extracted. The seven pins of top run
16 sit on two nets, each driven by a gate of the smallest drive::

    Net _33109_   Wire capacitance: 28.78   Number of loads: 3
     _49906_/Y output (NAND2x1_ASAP7_75t_SL) (233, 112)
     _51468_/B input (AOI21x1_ASAP7_75t_R) 0.74-1.24 (289, 113)
    Net u_front.u_entries.g_entry[9].u_identity_gate.enable   Wire capacitance: 18.68   Number of loads: 4
     _43163_/Y output (NOR2x1_ASAP7_75t_R) (143, 111)

The global route stage's repair judged both within the limit on the global
routes. A slew margin in that repair (``repair_design -slew_margin``),
sized from the gap between the global-route estimate and the extraction
(280 ps against 332 ps on the scan enable net of top run 15), would size
such drivers before detailed routing. It was not tried. The ECO's detailed
route sweeps the whole top in every round, whatever the size of the
change, and no option of the router was found that confines it.
