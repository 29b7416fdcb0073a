Top run 13: far-sink move, ECO in the route session, and its outcome
====================================================================

Top run 13 is the first top to pass its ECO stage. It takes top run 12's
placement (built on bank run 12's views) through the clock tree stage with
the far-sink move (``ccu_top_port_skew.rst``), the global route of top run
12's flow, and the route stage with its ECO in the router's session. The
route stage ran at commit b2a9794, after the fix that extracts a saved
database in a session of its own (``ccu_top_eco.rst``). A first attempt at
the route stage, at the commit before that fix, was stopped 29 minutes
into its first pass.

Flow
----

==========================================  ==============================================
Stage                                       Result
==========================================  ==============================================
clock tree (23.7 min)                       8 registers moved off repair buffers to their
                                            tree's nearest leaf, 5 repair buffers removed,
                                            clock slew 45.0 ps at SS on the estimate
global route and repair (16.8 min)          1,438 hold buffers, then WNS -3.9 ps at SS and
                                            hold -10.2 ps at FF on the new global routes
detailed route (2 h 24 min, 12 threads)     17,028, 2,276, 1,305, 39, 2, 2, 0 violations
extracted routed top                        WNS +5.5 ps at SS, hold +6.8 ps at SS, -6.9 ps
                                            at TT and -13.9 ps at FF, clock slew 60.7 ps at
                                            SS on ``clkbuf_leaf_27_clk_regs/A``
ECO repairs                                 3 clock drivers sized, one split, 8 buffers and
                                            one resize on 46 slew nets, 312 hold buffers on
                                            294 endpoints (to +3.0 ps on its estimate), 325
                                            new or changed cells, 646 nets routed again
ECO detailed route (1 h 29 min)             1,076, 113, 78, 1, 0 violations
extracted top after the ECO                 WNS +21.2 ps at SS, hold -9.1 ps at SS, -11.0 ps
                                            at TT and -11.2 ps at FF, clock slew 56.5 ps at
                                            SS
==========================================  ==============================================

The route stage took 4 h 5 min in all. The detailed route's passes were
shorter than top run 12's (2 h 52 min), with fewer other jobs beside it.
The ECO's detailed route still swept the whole top twice, in 34 and 31
minutes, before its passes on the marked tiles (8, 15 and 1 minutes).

Hold after the ECO
------------------

The ECO met its own target of +3 ps, and the extracted layout after its
route missed hold by 9.1 ps at SS and 11.2 ps at FF. The worst path at
SS shows why. It is a scan shift path from ``u_collector.beat_credit[0]``
to the scan input of ``u_column_2.u_south_queue.g_entry[0].value[38]``,
taken from the register's output pin. Read on the same corner before and
after the ECO:

================================  ==============  ==============
Figure                            Before the ECO  After the ECO
================================  ==============  ==============
launch clock at the register      495.2 ps        495.7 ps
register clock to QN              136.9 ps        60.3 ps
data arrival at SI                634.9 ps        556.2 ps
capture clock                     567.0 ps        566.6 ps
hold slack                        +71.6 ps        -9.1 ps
================================  ==============  ==============

The clocks did not move. The ECO's slew repair buffered the register's
output net, which took 77 ps off its clock-to-output delay, and the scan
input on the same pin lost that delay. The hold repair that followed
judged the new nets on estimated parasitics and saw the path met. The
estimate of a net that the ECO changes is not good enough for a margin of
3 ps, so hold must be repaired again on an extraction that includes the
ECO's own changes.

The ECO's own report after its route also read a split clock net without
its parasitics, because the split names the new net after the new driver
and the SPEF reader takes that net's nodes for the driver's pins. The
finish stage renames such nets before it extracts and read the same hold
figures, so the report was not misled by much, and the ECO now renames
them before it saves.

Sign-off
--------

``signoff run signoff/ccu_top.toml -j 10 --out build/signoff/ccu_top`` ran
on the finished database with bank run 12's views, with ``make
clock-slew``, ``make flat-timing`` and the gate-level simulations of the
project beside it.

=========================  ============================  ============================
Figure                     Top run 12 (no ECO)           Top run 13 (with its ECO)
=========================  ============================  ============================
setup                      met in every mode             met in every mode
hold at SS                 met                           -9.1 ps, 1 endpoint
hold at TT                 -0.7 ps, 1 endpoint           -11.0 ps, 1 endpoint
hold at FF                 -4.0 ps, 9 endpoints          -11.4 ps, 14 endpoints
slew pins at SS            69                            42 (none at TT or FF)
port skew                  89.4 ps at SS                 every item passes
clock slew, own check      65.2 ps at SS, 61.1 ps at TT  56.5 ps at SS, 47.9 ps at TT,
                                                         44.7 ps at FF
signoff ``routing``        one M4 corner spacing marker  every item passes
signoff ``ir``             pass                          pass
=========================  ============================  ============================

The far-sink move of the clock tree stage closed the port skew, and the
ECO's clock driver sizing and split closed the clock slew at every corner
and mode. ``clocks`` and ``routing`` fail only on their pending rows,
which no longer match a miss, and those rows are removed. Sign-off's own
lines for hold::

    fail hold/eight_bank/SS: -0.009079 ns (at least 0), u_collector.beat_credit[0]$_SDFF_PN0_/QN to u_column_2.u_south_queue.g_entry[0].value[38]$_DFF_P_/SI; 1 of 23965 endpoints miss
    fail hold/eight_bank/FF: -0.011418 ns (at least 0), u_front.u_order.head_expired$_SDFF_PN0_/QN to u_front.u_dispatch.dispatch_index[1]$_SDFF_PN0_/SI; 14 of 23965 endpoints miss, by 0.0664 ns in all
    fail slew/eight_bank/SS: 42 pins over; worst _45385_/Y 0.3682 ns (at most 0.32), _45394_/Y 0.3566 ns (at most 0.32)

The run ended in 47 minutes on ten threads with 26 checks passing, among
them ``drc``, ``lvs``, ``gatesim`` (24 of 24 runs on both netlists, with
the project's SRAM model), ``mutants``, ``coverage``, ``power`` (114.35 mW
on the workload run) and ``ir``::

    SIGNOFF FAIL ccu_top (not signed off): 26 passed; failed: routing, clocks; open: slack, electrical

The project's own checks on the same database: ``make clock-slew``, ``make
scan-flush-full`` (all 21 chains, no mismatch), ``make reset-xsim-top``,
``make clamp-xsim`` (13,031 cycles with no unknown at an always-on
flip-flop or port), ``make level-metrics`` (146,873 cells, SLVT 19.09%),
``make upf-read``, ``make ir-final-top`` and ``make ir-maps`` pass. ``make
flat-timing`` fails on the same hold paths as sign-off (-9.1 ps at SS and
-11.4 ps at FF) and also reads -4.3 ps at FF in the group from ``u_bank_1``
to the top. ``make views`` and ``make views-readback`` on this database
match every view but the partition's scan-input hold at SS, 50.8 ps apart
against a tolerance of 50 ps, as on top run 11b.

The static drop with the top's cells at sign-off's power on the workload
run (9.39 mW over 165,010 cells), summed with the partition's and scaled to
1.25 times the peak, stays within 3% on every rail::

    eight_bank  VDD        7.92    1.257    0.848     0.135    1.392     1.740    3.0  pass    u_bank_0
    eight_bank  VDD_SW     8.00    1.269    0.848     0.135    1.404     1.755    3.0  pass    u_bank_4
    eight_bank  VSS        7.03    1.116    1.012     0.161    1.277     1.596    3.0  pass    u_bank_2
    four_bank   VDD        8.54    1.356    1.696     0.269    1.625     2.031    3.0  pass    u_bank_0
    four_bank   VSS        7.54    1.196    2.024     0.321    1.517     1.897    3.0  pass    u_bank_2

What was not run
----------------

The partition was not rebuilt for this run: top run 13 uses bank run
12's views and GDS, with which bank run 13 is identical.
