Top run 8: clock tree, routing and sign-off
===========================================

Top run 8 is the top built on the views of bank run 9 (``make gds-top``
with the partition of bank run 9), at commit 7e72b3d for the stages up to
the clock tree. The partition views were written from the routed and
extracted partition, one corner a session, from the partition's SDC less
its driving cell.

Clock tree
----------

The registers' tree spans 432.9 to 520.4 ps at SS (mean 478.0 ps over
11,169 registers). The partition views give 219.0 ps of insertion delay,
so the trunk aims at 258.9 ps at the partitions' pins::

    u_bank_0/clk: clock arrival 314.3 ps, target 258.9 ps
    u_bank_2/clk: clock arrival 313.4 ps, target 258.9 ps
    tree slow: WNS -42.9 ps, TNS -376.5 ps, hold -73.8 ps, clock slew 133.3 ps at partition_clock_root/A
    repaired slow: WNS 20.9 ps, TNS 0.0 ps, hold 16.2 ps, clock slew 133.3 ps at partition_clock_root/A
    repaired fast: WNS 269.6 ps, TNS 0.0 ps, hold 7.8 ps, clock slew 120.8 ps at partition_clock_root/A

All eight pins see the clock within 1 ps of each other, 55 ps after the
target, so the partitions' registers run about 55 ps late against the top's
mean. Repair inserted 10,648 hold buffers and ended with setup and hold met
at both corners (51,522 cells, 8,070 um2, SLVT 4.1%). The trunk's root
buffer, placed midway between its halves, now takes the long wire on its
input, at 133 ps of slew, which the clock slew check will not pass.

Global route
------------

Global routing on M2 to M7 had no overflow (23.5% of the resources used).
With the global routes' parasitics, setup at SS fell to -231.2 ps
before repair. Repair on the global routes, followed by a fresh global
route, brought it to::

    repaired_global_route slow: WNS -38.5 ps, TNS -1336.6 ps, hold -7.8 ps, clock slew 163.0 ps at partition_clock_root/A
    repaired_global_route fast: WNS 257.9 ps, TNS 0.0 ps, hold -37.0 ps, clock slew 150.1 ps at partition_clock_root/A

These missed the stage's floors of -20 ps, and the stage stopped. The
floors were set to -50 ps for the top, so that this first pass reaches GDS
and sign-off with its misses listed, and the stage was split into a
global route stage (``7_1_grt.odb``) and a detailed route stage, which
then ran on the saved global routes.

Detailed route
--------------

The detailed route stage ran on 8 threads from the saved global routes.
Its first pass took 64 minutes (7 h 21 min of processor time, 17.4 GB at
its peak) and ended with far more violations than the partition's::

    Completing 100% with 13969 violations.
    [INFO DRT-0267] cpu time = 07:21:31, elapsed time = 01:04:21, memory = 15132.72 (MB), peak = 17389.56 (MB)
    [INFO DRT-0199]   Number of violations = 21210.

Most of them lay on M2 and M3 (eolKeepOut 4,863 and Recheck 3,595 on M2,
Metal Spacing 1,095 on M3), in local pin access inside the spine. A second
attempt with the same setting gave the same first pass and was a third
through its second pass after 35 more minutes, so it was stopped as well.

The stage now ends with the router's iteration 2 (three passes) and runs
on 12 threads, at commit a37060e. Top run 8's global routes were routed
again with that setting:

======  ===========  ==========
Pass    Violations   Elapsed
======  ===========  ==========
0       21,210       43 min
1       3,472        56 min
2       2,760        47 min
======  ===========  ==========

The whole stage took 2 h 27 min (26 h 29 min of processor time, 19.6 GB
at its peak). The 2,760 violations left after the third pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     50      0     71      0      8      0
    EOL                  0     86      0     18      0     22      0      0      0      0
    Metal Spacing       94     28      0    316      0     86      0    134      0     26
    Recheck              8    532      0    376      0     39      0      0      0      0
    Short                0     41      1     48      1     23      0    107      0      4
    eolKeepOut           0    441      0     65      0     95      0     40      0      0

After the router's last report, the stage script stopped with a Tcl error
(``invalid command name "env(TOP_RESULT)"``) because its comment had been
edited while it ran, after ``write_db`` had written ``7_route.odb``. The
database was read back (52,295 of its 52,318 nets have wires, and
``design_is_routed`` is true) and taken to the finish stage by that
stage's own command. The stage has no stamp, so ``make`` routes again.

Finish and sign-off
-------------------

The finish stage (commit 9858bb0) renamed the nets that share an
instance's name, cut two M6 strap ends back from three port pins and
removed two of the grid's edge pins there, filled the spine rows, extracted
the layout and streamed it with the partitions' GDS. ``signoff run
signoff/ccu_top.toml`` then ran in full on 8 cores, in 67 minutes::

    PASS  placement    4 of 4 items passed, 58 s
    PASS  structure    7 of 7 items passed, 130 s
    PASS  crossings    8 of 8 items passed, 247 s
    PASS  grid         9 of 9 items passed, 308 s
    PASS  bench        16 of 16 items passed, 513 s
    PASS  equiv        6 of 6 items passed, 526 s
    FAIL  electrical   10 of 19 items passed, 536 s
    FAIL  slack        46 of 54 items passed, 543 s
    PASS  power        4 of 4 items passed, 815 s
    FAIL  lvs          4 of 7 items passed, 1017 s
    PASS  clocks       24 of 24 items passed, 1228 s
    PASS  ir           3 of 3 items passed, 1400 s
    FAIL  gatesim      0 of 24 items passed, 1541 s
    FAIL  routing      4 of 30 items passed, 1802 s
    PASS  rtl          6 of 6 items passed, 2066 s
    PASS  mutants      2 of 2 items passed, 2395 s
    FAIL  drc          3 of 15 items passed, 4042 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ccu_top (not signed off): 23 passed; failed: gatesim, routing, drc, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

``drc`` found 334 markers of 12 rules, 164 of them ``M5 may not bend`` and
54 of V4 spacing, at the router's violations. Two M6 markers lie at the
west edge where the finish stage cut a strap end back from a port pin.
``record`` fails because ``runs/signoff.csv`` has no row for the top yet.

``lock``, ``design``, ``size``, ``parasitics``, ``corners``, ``macros``,
``coverage``, ``exceptions``, ``constrained`` and ``sdc`` passed as well.

The slack misses lie on the global routes' detours and on the input ports'
hold paths, which repair on the global routes left at -37.0 ps::

    fail setup/eight_bank/SS: -0.051443 ns (at least 0), u_front.s2_hit[9]$_SDFF_PN0_/QN to u_front.u_entries.g_entry[1].record[67]$_DFF_P_/D; 195 of 23769 endpoints miss, by 2.712 ns in all
    fail hold/eight_bank/FF: -0.018459 ns (at least 0), s_axis_tdata[92] to u_front.u_ingress.skid_event[88]$_DFFE_PP_/D; 274 of 23765 endpoints miss, by 1.151 ns in all
    fail slew/eight_bank/SS: 12 pins over; worst u_spine_0.beat_out_data[25]$_DFF_P_/D 0.4469 ns (at most 0.32)

``gatesim`` stops every run at 1 ns, the first clock edge, on an assertion
inside a partition (96 runs, for example ``ccu_bank_queue: push into a full
queue`` in ``u_bank_0``). The partitions start from the random or all-ones
state, and the top's ``bank_rst_n`` registers reach them only one edge
after the reset synchronizers, so the partitions see a first edge out of
reset with full queues. The assertions do not allow for that. ``lvs``
reports the router's shorts and that the ``VDD`` and ``VSS`` port labels
were not found on their pins, which has not been diagnosed.

The project's own checks on the routed top, each with its ``make`` target:

==========================  ======  ==========================================================
Check                       Result  Figures
==========================  ======  ==========================================================
``flat-timing``             fail    setup -51.4 ps at SS; hold -12.4 ps at FF (shift path into
                                    ``u_front.u_dispatch.req_operands[115]``), -7.1 ps in
                                    ``scan_shift``
``level-metrics``           pass    utilization 83.2% of the die (partitions counted as
                                    macros), SLVT 4.2% of 52,121 cells; port registers of
                                    ``clk`` 427.7 to 490.2 ps at SS
``clock-slew``              fail    110.1 ps at SS, 102.5 ps at TT on ``partition_clock_root/A``;
                                    ``ring_clk`` 107.6 ps at SS on ``wire5166/A``
``ir-final-top``            pass    ``VDD`` 1.50%, ``VDD_SW`` 1.29%, ``VSS`` 1.10%, ``VDD`` at the
                                    four-bank peak 1.62%, against 2.1%
``reset-xsim-top``          pass    no control output unknown after 43 reset cycles
``clamp-xsim``              pass    5,965 cycles, 20,517 state elements, no unknown
``scan-flush-full``         pass    all 21 chains shifted and compared, 0 mismatches, north
                                    chains through their clamps (940 s)
==========================  ======  ==========================================================

Every miss stands in ``signoff/pending`` with its figure. The trunk's slew
and the hold on the global routes are what top run 9's clock stage
addresses (`ccu_top_balance.rst`_).

.. image:: ccu_top_routed.png

.. _ccu_top_balance.rst: ccu_top_balance.rst

The clock tree stage of top run 8, before routing:

.. image:: ccu_top_cts.png
