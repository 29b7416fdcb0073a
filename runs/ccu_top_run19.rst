Top run 19: hold and slew repaired by threshold-voltage swaps
=============================================================

Top run 18's first extraction missed hold at 56 endpoints, by up to 6.3
ps at FF and 0.4 ps at TT, and slew at one x1 gate (record
``ccu_top_run17.rst``). The ECO round that followed (56 hold buffers, 14
buffers on long wires, 140 nets routed again) took 80 minutes, because the
router's first two passes went over the whole top again. With that round
a ``make signoff`` takes about seven hours, against the six that it must
fit in.

Global-route parasitics against the extraction
----------------------------------------------

The first cause looked at was the estimate of the global routes. A trial
(``flow/ccu_top/trials/rc_correlate.tcl``) read top run 18's global route
database and the first extraction of the same netlist and wrote, for each
of its 52,577 signal and clock nets, the wire capacitance of both and the
global-route length on each layer. The estimate is high on both kinds of
net:

==============  =======  ===================  ===================  =====
Nets            Count    Wire cap, estimate   Wire cap, extracted  Ratio
==============  =======  ===================  ===================  =====
clock           2,226    12,180 fF            10,850 fF            0.891
signal          50,351   106,900 fF           97,650 fF            0.914
==============  =======  ===================  ===================  =====

A least-squares fit of the capacitance per unit length of M2 to M7 over
all the nets gives 0.145, 0.150, 0.187, 0.135, 0.198 and 0.147 fF/um,
against the platform's 0.185, 0.154, 0.189, 0.172, 0.176 and 0.147. With
the fitted values the clock arrival of every clock pin of ``clk``
(``flow/ccu_top/trials/clock_arrival.tcl``) moves toward the extraction,
but its spread between pins is unchanged:

=========================================  ===================  ===================
Extracted less estimated arrival, 11,277   Platform values      Fitted capacitance
clock pins
=========================================  ===================  ===================
FF, mean and standard deviation            -21.6 ps, 3.3 ps     -17.7 ps, 3.2 ps
FF, range                                  -29.1 to -13.3 ps    -24.9 to -10.7 ps
SS, mean and standard deviation            -42.5 ps, 4.8 ps     -34.8 ps, 4.7 ps
=========================================  ===================  ===================

Hold depends on the difference between two branches, and that difference
comes from single nets whose detailed routes differ from their global
routes. On the worst path of top run 18, at FF, the stage delay of
``clkbuf_1_0_1_clk_regs`` rose from 23.1 to 27.2 ps once extracted, and
that of ``wire5660`` fell from 22.6 to 18.5 ps. No per-layer value
removes such errors, so the fit was not taken into the flow.

Threshold-voltage swaps in the ECO
----------------------------------

The kit's L, R and SL libraries draw each cell alike on every routing
layer and differ only in the implant layers (the three LEF files differ
only in the masters' names and in ``LVTN``, ``SLVTN`` and the like). A
cell swapped to another threshold voltage keeps every wire, so such a
repair needs no routing and no new extraction.

The ECO (``flow/ccu_top/vt_swap.tcl``, called from
``flow/ccu_top/eco.tcl``) now repairs hold and slew misses on the first
extraction by swaps, before it decides on a round of buffers and routing:

- A driver over the slew limit is made one step faster (R to L, L to SL),
  while hold through it keeps 2 ps.
- For each endpoint under 2 ps of hold at FF, TT or SS, the cells on its
  worst path are made one step slower (SL to L, L to R), from the endpoint
  back, while setup through the swapped cell keeps 5 ps. Where setup
  is short for the swap, the setup path through that cell is first made
  faster by swaps that keep its hold.
- Only logic cells and buffers off the clock network are swapped.

A round of buffers and routing follows only for what the swaps leave.
A trial of these swaps (``flow/ccu_top/trials/eco_swap.tcl``) on top run
18's routed database and its first extraction swapped 12 cells::

    vt swap: _62276_ from AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L for slew
    vt swap: _48893_ from AO21x1_ASAP7_75t_SL to AO21x1_ASAP7_75t_L for hold
    vt swap: _48892_ from NOR2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_L for setup
    vt swap: setup through _48893_/Y from 14.480195 to 27.735481 ps in 1 swaps
    vt swap: _48893_ from AO21x1_ASAP7_75t_L to AO21x1_ASAP7_75t_R for hold
    vt swap: input5197 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for hold
    ...
    vt swap: 10 cells slowed for hold, 0 endpoints still missing hold
    eco_1_swap slow: WNS 1.1 ps, TNS 0.0 ps, hold 21.4 ps, clock slew 54.0 ps
    eco_1_swap fast: WNS 287.7 ps, TNS 0.0 ps, hold 1.7 ps, clock slew 45.5 ps
    eco_1_swap typical: hold 10.4 ps

Ten of the 56 endpoints needed a swap of their own, since most of them
share their input buffers and last gates. The last one found,
``u_front.u_ingress.skid_event[59]``, is also on a setup path from
``u_bank_7``, and its gate ``_48893_`` could go to R only after
``_48892_`` on that setup path went from R to L. The worst hold at FF
after the swaps, 1.7 ps at ``u_bank_7/scan_in[0]``, is a path whose
swappable cells were all used. The electrical report after the swaps is
empty.

Top run 19
----------

Top run 19 is top run 18's routed database (``7_route.odb``, before its
ECO) with the ECO of commit 30d0b8a, run in a session of its own by
``flow/ccu_top/trials/eco_saved.tcl``, and then the finish and GDS stages
of ``make``. A session of its own serves here because the ECO routed
nothing. The ECO made the same 12 swaps as the trial and ended without a
round::

    eco_1 fast: WNS 287.7 ps, TNS 0.0 ps, hold -6.3 ps, clock slew 45.5 ps
    eco_1_swap fast: WNS 287.7 ps, TNS 0.0 ps, hold 1.7 ps, clock slew 45.5 ps
    eco: ended after 0 rounds of repair

It took 5 minutes against top run 18's 80 (ECO round and second
extraction). ``signoff run signoff/ccu_top.toml -j 8 --record`` on it,
beside the own checks and a build from a clean checkout, gave::

    PASS  slack        54 of 54 items passed, 809 s
    PASS  drc          3 of 3 items passed, 3935 s
    SIGNOFF PASS ccu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ===========================  ===========================
Figure (sign-off unless named)         Top run 18                   Top run 19
=====================================  ===========================  ===========================
ECO                                    one round: 70 cells, 140     12 swaps, no net routed
                                       nets routed again            again
setup at SS                            +1.1 ps                      +1.1 ps
hold at SS, TT, FF                     +24.6, +12.8, +5.0 ps        +24.3, +12.3, +1.7 ps
worst slew pin, SS                     317.9 ps                     317.9 ps
worst capacitance                      15.86 fF                     15.86 fF
standard-cell area                     8,369 um2                    8,360.5 um2
SLVT share with the partitions         18.90%                       18.91%
flat timing (``make flat-timing``)     setup 0.0 ps at SS, hold     setup 0.0 ps at SS, hold
                                       +0.8 ps at FF                +0.8 ps at FF
clock slew (``make clock-slew``)       54.0 ps at SS                54.0 ps at SS
=====================================  ===========================  ===========================

Every own check passed on top run 19: ``clock-slew``, ``flat-timing``,
``level-metrics``, ``upf-read``, ``reset-xsim-top``, ``scan-flush-full``,
``clamp-xsim`` (13,031 cycles, 20,617 state elements), ``ir-final-top``
and ``ir-maps``. ``record`` wrote top run 19's figures to
``runs/signoff.csv``, and that change was not kept, so that the file stays
with the README's figures of top run 16.

The finish stage's own report reads hold at FF as -1.8 ps, at
``u_bank_7/scan_in[0]``, where the ECO and sign-off read +1.7 ps. The
finish stage times the partitions' views without the further derate that
the ECO applies, and its report judges nothing. On top run 18 it read
+2.3 ps where sign-off read +5.0 ps.

The worst slew pin, on both runs, is the enable of a staging-buffer
entry's clock gate (``u_front.u_entries.g_entry[2].u_record_gate.u_icg/ENA``)
and the worst capacitance is at ``_42345_/Y``. Setup at SS has 1.1 ps and
hold at FF 1.7 ps to spare, and the worst slew pin 2.1 ps. Each is a pass, and none is a margin.

Views of top run 19
-------------------

The rewrite of the models' clock tree paths from
``report_clock_latency -include_internal_latency``, tried on top run 16,
gave 13 to 32 ps more spread than the readback, and why was not found
then (record ``ccu_top_run17.rst``). The session that writes a model
reads the eight-bank SDC with its 5% derates, and the readback removes
them: at SS the greatest latency there, 667.1 ps, is the readback's 635.3
ps times 1.05, and the least, 426.8 ps, is 0.95 times the top's share
(333.7 ps) plus the partition's own 109.8 ps. The rewrite now removes the
derates first (``flow/ccu_top/handoff.tcl``). ``make views`` and ``make
views-readback`` on top run 19 with bank run 12 took 2 and 10 minutes on
four threads, beside a detailed route on 14, and every comparison passed::

    readback view=timing item=SS.insertion.clk.min reference="435.7 ps" view_value="435.7 ps, off by 0.0 ps, tolerance 2.0 ps" result=pass
    readback view=timing item=SS.insertion.clk.max reference="645.3 ps" view_value="645.3 ps, off by 0.0 ps, tolerance 2.0 ps" result=pass
    readback view=timing item=TT.insertion.clk.max reference="471.8 ps" view_value="471.8 ps, off by 0.0 ps, tolerance 2.0 ps" result=pass
    readback view=timing item=FF.insertion.clk.max reference="378.0 ps" view_value="378.0 ps, off by 0.0 ps, tolerance 2.0 ps" result=pass
    VIEWS READBACK PASS

The nearest comparison to its tolerance is still the setup at the
partition scan inputs at SS, 48.2 ps apart against 50 ps.

make signoff from a clean checkout
----------------------------------

``make signoff`` ran on a clean checkout of commit 30d0b8a, with an empty
build folder, beside top run 19's sign-off run, own checks and views and
a CI run, and ended in 5 h 3 min (18,155 s) with SIGNOFF PASS at both levels and every
own check passing::

    SIGNOFF PASS ccu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ccu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF ALL PASS

The checkout had no lock beside it, so ``lock`` was not applicable. Its
stage times, from ``build/stage_times.txt`` and
``build/checks/signoff_times.txt``:

=====================================================  ==========
Stage                                                  Wall time
=====================================================  ==========
partition, synthesis to GDS (``gds-bank``)             2,266 s
partition sign-off and reset simulation, beside        1,557 s
the top's flow (both passed)
top: partition views, synthesis, floorplan, grid,      335 s
scan
top: placement                                         956 s
top: clock tree                                        1,385 s
top: global route with two hold passes                 1,895 s
top: detailed route (seven passes to 0) and ECO        7,606 s
top: finish and GDS                                    173 s
start to the top's GDS                                 4 h 3 min 40 s
=====================================================  ==========

The build repeated top run 19 exactly. The global route stage's
figures match top run 18's line for line, the detailed route's passes
read 16,992, 2,277, 1,352, 27, 3, 3 and 0 violations as top run 18's
did, and the ECO made the same 12 swaps and no round::

    eco_1_swap fast: WNS 287.7 ps, TNS 0.0 ps, hold 1.7 ps, clock slew 45.5 ps
    eco: ended after 0 rounds of repair

The top's ``8_final.def``, ``8_final.v`` and ``8_final.spef`` are equal
to top run 19's, and the partition's ``8_final.def`` and ``8_final.v`` to
bank run 12's, except for their date lines. The top's sign-off run took
2,665 s for the deck's DRC, its longest check, and ended 2,676 s after
the top's GDS. The own checks, in one group in this commit's
``scripts/signoff_all.sh``, took 3,535 s in a row and ended the call
(scan flush 845 s, both reset simulations, clamp simulation 929 s, flat
timing 1,041 s, level metrics, clock slew 628 s, UPF read), and they now run in
two groups (commit 6aa1ee6). The IR checks took 275 s once sign-off had
judged power.

The sign-off figures of the call equal top run 19's (setup +1.1 ps at SS,
hold +1.7 ps at FF, worst slew 317.9 ps at SS, port skew of ``clk`` 44.4
ps against 58.8 ps), and the own checks' figures too (flat timing setup
0.0 ps at SS and hold +0.8 ps at FF, clock slew 54.0 ps at SS, 13,031
cycles of clamp simulation over 20,617 state elements, static drop summed
at 1.25 times the peak 1.75% on ``VDD`` and 2.04% at the four-bank peak).
