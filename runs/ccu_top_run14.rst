Top run 14: causes of top run 13's misses, and the route stage changed for them
================================================================================

Top run 13 missed hold at every corner and the slew limit on 42 pins after
its ECO (``ccu_top_run13.rst``). This record gives the causes found on its
databases, two trials that failed, and the changes of commits b43adc9 to
a87b4b9, with which top run 14 takes top run 13's clock tree database (bank
run 12's views) through the global route and the route stage again.

Causes
------

**The ECO repaired on stale parasitics.** Each repair in the ECO printed::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The ECO read the SPEF but set no parasitics source, so a net that a repair
changed was never estimated again. A net split by a buffer kept its whole
extracted wire on the driver's side, and the new net had none. The routed
layout after the ECO's route then differed from what the repairs had
judged.

**The ECO's clock sizing moved the clock after its hold repair.** The worst
hold path at FF, from ``u_front.u_order.head_expired`` to the scan input of
``u_front.u_dispatch.dispatch_index[1]``, read in OpenSTA on the routed
database before the ECO (its extraction) and on the final database::

    before  18.6  278.2 ^ clkbuf_4_3_0_clk_regs/Y (BUFx16f_ASAP7_75t_L)
            37.4  315.7 ^ clkbuf_leaf_23_clk_regs/Y (BUFx8_ASAP7_75t_L)
                  slack 5.4 ps
    after   17.0  272.0 ^ clkbuf_4_3_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
            17.7  289.8 ^ clkbuf_leaf_23_clk_regs/Y (BUFx8_ASAP7_75t_L)
                  slack -11.4 ps

The data path was the same to 0.1 ps. The ECO sized
``clkbuf_4_3_0_clk_regs`` up for the clock slew target and routed its nets
again, and the leaf buffer below it became 19.7 ps faster, so the launch
clock arrived 26 ps earlier. The hold repair ran after the sizing but on
the clock net's old wire.

**The request bus was left over the slew limit at the global route.** The
42 pins over 320 ps at SS are the drivers of the request bus from dispatch
to the eight partitions (``req_index``, ``req_operands``), INVx5 cells
with eight partition pins spread over 350 um, for example::

    Net req_operands[7]   Wire capacitance: 104.23   Number of loads: 8
     _45385_/Y output (INVx5_ASAP7_75t_R) (172, 119)
     u_bank_0/req_operands[7] input (ccu_bank) 0.73 (10, 89)
     u_bank_3/req_operands[7] input (ccu_bank) 0.73 (333, 89)

The global route stage's ``repair_design`` reported 50 slew violations and
50 nets repaired with one buffer, and 52 pins remained over the limit on
the new global routes, at up to 350.7 ps.

Trials
------

A trial of ``repair_design -max_wire_length 150`` on top run 13's clock tree
database, on the first global routes, inserted 422 buffers on 223 long
wires and left no pin over the slew limit. After legalizing and routing
again WNS at SS was -55.4 ps, against -74.2 ps before any repair in either
case, so the buffers cost no setup.

A trial of the ECO in a session of its own, on top run 13's saved routed
database, was made so that a round of repair would not need the whole
route again. The guides of every untouched net were cleared, and the
router then assigned tracks to the changed nets only (438 vertical wires
against 265,671 in the route session). Its first pass still swept the
whole top, 40% in 12 minutes on 12 threads with 3,918 violations, and then
stopped::

    [ERROR DRT-1231] Pin u_front.u_entries.g_entry\[8\].record\[84\]$_DFF_P_/D does not have access point

The same pin stopped a smaller trial with 54 hold buffers. The router
holds the untouched nets fixed in its first three passes, and a pin of a
changed net can then be left without access. The ECO stays in the route
stage's session.

Changes
-------

Commit b43adc9 made the changes below, and the global route stage of top
run 14 then stopped at its first repair::

    [ERROR EST-0104] inconsistent parasitics state

The clock edits had marked their nets for estimation, and the
global-route estimate does not clear that mark. The stage now legalizes
the changed drivers, routes the design again and makes the placement
estimate, which clears the mark, before the global-route estimate.


- The global route stage sizes the clock drivers, and splits where sizing
  ends, to 55 ps at SS on the global-route parasitics, before its repairs.
- It buffers wires over 150 um before the slew, setup and hold repairs.
- The ECO sets the parasitics source to placement before its repairs, so
  that a changed net is estimated from its placement and every other net
  keeps its extracted parasitics.
- The ECO repairs in rounds. Each round is judged on a new extraction of
  the saved database, and a second round follows if the first leaves a
  miss of setup, hold or the electrical limits. Its clock sizing stays, at
  57 ps, for a tree that routing leaves over the target. It comes in the
  first round only and ahead of the parasitics source, because with the
  source set every later edit marks its nets and the next repair refuses
  to start (EST-0104, as at the global route). A later round clears the
  marks by the placement estimate before it reads the new extraction.
- The ECO times hold from the partitions with a 0.90 early derate on the
  partition views, against the SDC's 0.95 (``ccu_top_views_flat.rst``).
- The route stage runs on 14 threads instead of 12.

Flow
----

==========================================  ==============================================
Stage                                       Result
==========================================  ==============================================
first global route                          WNS -74.2 ps at SS, hold -11.0 ps at FF, clock
                                            slew 61.4 ps at SS
clock tree on the global routes             one driver sized, ``clkbuf_4_3_0_clk_regs``
                                            (BUFx24) split; on the new global routes 63.4
                                            ps at SS, on a gated branch of the staging
                                            buffer
repairs                                     424 buffers on 222 nets (221 long wires), setup
                                            repair, 1,582 hold buffers
repaired global route (24.2 min in all)     WNS -1.1 ps at SS, hold +13.5 ps at SS and -2.7
                                            ps at FF, clock slew 56.9 ps at SS, 58 pins over
                                            the slew limit
detailed route (2 h 3 min, 14 threads)      17,285, 2,290, 1,285, 16, 2, 2, 0 violations
ECO, first extraction                       WNS +14.5 ps at SS, hold +3.4 ps at SS, +2.4 ps
                                            at TT and -4.7 ps at FF, clock slew 56.9 ps at
                                            SS, 75 pins over the slew limit
ECO round 1                                 no clock edit, 17 buffers on 17 nets (4 over
                                            the slew limit, 13 long wires), 87 hold buffers
                                            on 87 endpoints, 104 new or changed cells, 208
                                            nets routed again
ECO round 1 detailed route (1 h 12 min)     601, 27, 14, 0 violations
ECO, second extraction                      WNS +13.9 ps at SS, hold +17.6 ps at SS, +6.9
                                            ps at TT and -0.1 ps at FF, clock slew 56.8 ps
                                            at SS, 6 pins over the slew limit
ECO round 2                                 3 hold buffers on 3 endpoints, no slew repair,
                                            6 nets routed again
ECO round 2 detailed route (57 min)         4, 0 violations
ECO, third extraction                       WNS +13.9 ps at SS, hold +17.6 ps at SS, +9.2
                                            ps at TT and +3.0 ps at FF, clock slew 56.8 ps
                                            at SS, the same 6 pins over the slew limit
==========================================  ==============================================

The route stage took 4 h 27 min in all, on 14 threads.

The ECO's hold figures carry the further 5% early derate on the partition
views, so they are not sign-off's. The 75 slew pins of the first
extraction were the loads of one select net in ``u_column_0`` (107 loads
on a BUFx10, up to 419.9 ps), which round 1 buffered, and the 6 of the
second the test enable pins of six clock gates of the staging buffer (up
to 332.5 ps). Neither round repaired those six. The likely reason, not
yet tried, is the order of the ECO's commands: it calls ``repair_design``
before it frees ``scan_enable`` from its case analysis, so the net that
drives the test enables is a constant to the repair, while the slew report
still reads it.

Sign-off
--------

The whole sign-off run of top run 14 (``signoff run signoff/ccu_top.toml
-j 8``, 60 minutes beside the own checks) ended::

    SIGNOFF FAIL ccu_top (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults

``slack`` passed all 54 items: setup +13.9 ps at SS, hold +17.6 ps at SS,
+9.2 ps at TT and +3.0 ps at FF, in every mode. ``drc``, ``lvs``,
``routing``, ``clocks``, ``gatesim`` (24 of 24), ``mutants``, ``power``
(114.61 mW) and ``ir`` passed. ``electrical`` failed on the six test
enable pins only::

    fail slew/eight_bank/FF: 6 pins over; worst u_front.u_entries.g_entry[4].u_record_gate.u_icg/SE 0.3325 ns (at most 0.32)

That miss now stands in ``signoff/pending``. ``record`` failed because
``runs/signoff.csv`` still held top run 11b's figures (cell area 8,021.8
um2 against 8,199.1), and the file now holds top run 14's. A run of
``electrical`` and ``record`` alone after these changes (``--only
electrical,record``) reported ``electrical`` open on the pending row and
could not judge ``record``, since the checks that ran gave no figure. The
updated file is judged by the next whole run.

============================  ==============  ==============
Figure                        Top run 13      Top run 14
============================  ==============  ==============
setup at SS                   +21.2 ps        +13.9 ps
hold at SS                    -9.1 ps         +17.6 ps
hold at TT                    -11.0 ps        +9.2 ps
hold at FF                    -11.4 ps        +3.0 ps
pins over the slew limit      42 at SS        6 in every corner
clock slew at SS (own check)  56.5 ps         56.8 ps
flat timing (own check)       fail            pass, hold +0.8 ps at FF
============================  ==============  ==============

The own checks on top run 14 with bank run 12 passed: clock slew (56.8
ps at SS, 49.5 ps at TT, 47.3 ps at FF), flat timing (setup +12.9 ps at
SS, hold +0.8 ps at FF on ``u_bank_1``'s scan chain), scan flush of all 21
chains, reset simulation, clamp simulation (13,031 cycles, 20,617 state
elements), level metrics (147,226 cells, SLVT 19.03%) and the UPF read.
