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

The remaining checks of the run (among them ``drc``, ``lvs``, ``gatesim``
with the project's SRAM model, ``mutants`` and ``power``) had not finished
at this commit.

What was not run
----------------

The partition was not rebuilt for this run: top run 13 uses bank run
12's views and GDS, with which bank run 13 is identical.
