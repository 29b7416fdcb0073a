Top run 9: the balanced clock tree routed, and its sign-off run
===============================================================

Top run 9 is the top built with the flow at commit 1163571 on the views
of bank run 9 (``make gds-top`` with the partition of bank run 9). Its
stages up to placement are top run 8's, whose inputs did not change. The
clock tree stage is trial e of `ccu_top_balance.rst`_ and repeated it to
the cell: 48,230 cells, 7,181 hold buffers, and after repair setup
+20.7 ps at SS and hold +7.8 ps at FF, with 58.0 ps of clock slew.

Supply shapes at the port pins
------------------------------

In top run 8 the finish stage destroyed the whole grid pin of ``VDD`` and
of ``VSS``. Each supply has one pin of many shapes, and one shape of each
overlapped a port pin, so the stage removed the pin with all its shapes.
``lvs`` then found no port label on ``VDD`` and ``VSS`` and read both nets
open at ``_36333_``::

    fail ports: 2 of 337 ports lack their label on their pin: VDD, VSS
    fail opens: 2 of 52318 nets open: VDD (port VDD with no placed shape does not reach _36333_/VDD), VSS (...)

The global route stage now clears the supply shapes near port pins ahead of
routing, on the pin's layer and within that layer's spacing of it, and
makes the supply pin again from the shapes that stay. In top run 9 it cut 4
strap ends back and removed 6 pin shapes. The same code run on top run 8's
clock tree database had kept every supply pin. ``lvs`` of top run 9 finds
every port label and no open.

The M6 strap that ended 15 nm from ``s_axis_tdata[60]`` now starts 101 nm
from the die edge, but the router's wire from that pin runs east on the
track next to the strap, so ``drc`` still marks the same two places at the
west edge. The pin placement has to keep clear of the straps, which needs
a new floorplan.

Global and detailed route
-------------------------

Repair on the global routes ended where trial e had::

    repaired_global_route slow: WNS -29.8 ps, TNS -511.3 ps, hold 12.0 ps, clock slew 81.5 ps at clkbuf_leaf_39_clk_regs/A (16129 pins)
    repaired_global_route fast: WNS 239.1 ps, TNS 0.0 ps, hold -6.8 ps, clock slew 68.8 ps at clkbuf_leaf_39_clk_regs/A (16129 pins)

The detailed router ran three passes on 12 threads, beside a partition run
on three:

======  ===========  ==========
Pass    Violations   Elapsed
======  ===========  ==========
0       22,950       39 min
1       3,903        58 min
2       3,007        41 min
======  ===========  ==========

The stage took 2 h 18 min (20.2 GB at its peak) and left 3,007
violations, against 2,760 for top run 8. Setup at SS then read -51.3 ps
in the finish stage's extracted report, 21 ps worse than on the global
routes, with 9.7 ns of total negative slack.

Sign-off
--------

``signoff run signoff/ccu_top.toml --record`` ran in full on 8 cores in
about 62 minutes::

    OPEN  electrical   10 of 19 items passed, 385 s
    OPEN  slack        46 of 54 items passed, 406 s
    OPEN  lvs          6 of 7 items passed, 772 s
    FAIL  sdc          31 of 33 items passed, 978 s
    PASS  ir           3 of 3 items passed, 1414 s
    PASS  gatesim      24 of 24 items passed, 1476 s
    OPEN  routing      4 of 29 items passed, 1202 s
    PASS  mutants      2 of 2 items passed, 2232 s
    OPEN  drc          3 of 14 items passed, 3468 s
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ccu_top (not signed off): 23 passed; failed: sdc, record; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

``record`` wrote the top's 19 figures to ``runs/signoff.csv`` and failed
only on the pending row that said there were none. The row is removed.

``sdc`` failed in ``four_bank`` on every core port::

    fail input_delay/four_bank: egress_ready, s_axis_tdata[0], s_axis_tdata[100] and 127 more: the clock does not reach the -reference_pin, so the port is not timed (is case analysis set after at_mean_arrival?)

The mode's constraints read the ``eight_bank`` file first and set the
clamps' case after it. The port budgets' reference register, taken at the
mean clock arrival, was ``u_column_1.u_north_queue.g_entry[1].value[38]``
in this run, and the clamped enable stops the clock at that queue entry's
clock gate. In top run 8 another register had been taken. The clamps' case
now comes first. Run again with ``--only sdc,constrained,exceptions,clocks,slack``
on the same layout, ``sdc`` passes and ``slack`` finds the same misses::

    PASS  sdc          33 of 33 items passed, 1016 s
    PASS  clocks       24 of 24 items passed, 1016 s
    figures: period_ns=1.176 setup_slack_ns=-0.051321 hold_slack_ns=-0.010932 timed_endpoints=67400 exceptions=17 excepted_endpoints=3964 max_delays_ns=1.176

=========================  ===========================  ===========================
Figure                     Top run 8                    Top run 9
=========================  ===========================  ===========================
hold buffers at the tree   10,648                       7,181
top cells, routed          52,121                       48,654
router violations          2,760                        3,007
setup at SS                -51.4 ps, 195 endpoints      -51.3 ps, 552 endpoints
setup TNS at SS            2.712 ns                     9.734 ns
hold at FF                 -18.5 ps, 274 endpoints      -10.9 ps, 141 endpoints
hold at TT                 -9.5 ps                      -3.9 ps, 2 endpoints
pins over 0.32 ns slew     12 at SS, worst 0.447 ns     29 at SS, worst 0.373 ns
``lvs``                    53 shorts, supply labels     64 shorts
``drc`` markers            334 of 12 rules              378 of 11 rules
``gatesim``                0 of 24                      24 of 24
clock slew, SS / TT        110.1 / 102.5 ps             67.9 / 60.2 ps
=========================  ===========================  ===========================

``gatesim`` passes because the bench now holds the assertions off until
the first core reset ends. A partition takes its reset from a register of
the top one clock edge after the core reset, so from a random start the
partitions' queue, store and output assertions had fired at that first
edge in all 96 runs. With the bench changed, ``--only gatesim`` passed 24
of 24 on top run 8's netlists as well, and the partition's bench passed 15
of 15.

The setup miss is the staging buffer's hit select. ``s2_hit[9]`` fans out
through a chain of three buffers (31, 19 and 32 loads), and the last of
them, a ``BUFx10``, leaves 163 ps on the next ``OA22x2`` of the merge. The
worst hold miss at FF is a shift path into the order logic
(``head_select[19]`` on its scan input), and at TT two input ports miss.
Neither these nor the slew misses were repaired after routing, since the
flow has no ECO stage yet.

Own checks
----------

Each on the routed top of top run 9, with the routed partitions of bank
run 9. ``flat-timing`` was run again once the four-bank constraints were
fixed, and gave the same figures:

==========================  ======  ==========================================================
Check                       Result  Figures
==========================  ======  ==========================================================
``flat-timing``             fail    setup -51.3 ps at SS; hold -10.9 ps at FF (four_bank) and
                                    -3.4 ps at FF (scan_shift); u_bank_0 and u_bank_4 to the
                                    top -3.5 and -40.6 ps at SS, through ``skid_event[67]``
``clock-slew``              fail    top 67.9 ps at SS and 60.2 ps at TT, 59.4 ps at FF
``level-metrics``           pass    top utilization 83.0%, SLVT 4.45% of 48,654 cells, 19.5%
                                    of 144,862 with the partitions
``reset-xsim-top``          pass    43 reset cycles, ``s_axis_tready`` high 2 cycles after
                                    the release
``clamp-xsim``              pass    5,965 cycles, 20,517 state elements, 3,370 events
``ir-final-top``            pass    ``VDD`` 1.51%, ``VDD_SW`` 1.29%, ``VSS`` 1.10%, ``VDD``
                                    at the four-bank peak 1.63% (limit 2.1%)
``scan-flush-full``         pass    all 21 chains, 0 mismatches (921 s)
==========================  ======  ==========================================================

.. image:: ccu_top_routed_9.png

.. _ccu_top_balance.rst: ccu_top_balance.rst
