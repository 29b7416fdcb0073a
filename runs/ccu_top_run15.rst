Top run 15: the test enable slew of six staging clock gates
===========================================================

Top run 14 met setup and hold in sign-off and missed only the slew limit,
on the test enable pins of six clock gates in the staging buffer
(``ccu_top_run14.rst``). This record gives the cause found on its
databases and the ECO change of commit 10e4083, with which top run 15
takes top run 14's global route database (bank run 12's views) through
the route stage again.

Cause
-----

Top run 14's record named a likely cause without trying it: the global
route stage and the ECO run ``repair_design`` while ``scan_enable`` is
held at 0 by its case analysis. That is not the cause. On the final
database with its SPEF, the six pins read the same slew with the case
analysis set and with it removed::

    u_front.u_entries.g_entry[4].u_record_gate.u_icg/SE  320.00  332.45  -12.45 (VIOLATED)   case analysis set
    u_front.u_entries.g_entry[4].u_record_gate.u_icg/SE  320.00  332.45  -12.45 (VIOLATED)   case analysis removed

The six pins hang on one net of the scan enable tree, which a buffer
drives from the staging buffer's record registers 62 um to the west::

    Net net5394   Wire capacitance: 21.10   Total capacitance: 79.87-93.72   Number of loads: 64
     load_slew5513/Y output (BUFx24_ASAP7_75t_R) (134, 112)
     u_front.u_entries.g_entry[4].u_record_gate.u_icg/SE input (ICGx1_ASAP7_75t_L) 0.42-0.49 (196, 120)

Its other 58 loads lie between 134 and 155 um. The slew at FF is 62.8
ps at the buffer's output and 332.5 ps at the far clock gates, so the
whole miss is in the routed wire. The ECO's first extraction already read
these pins at 332 ps, and both its rounds ran the slew repair over them
and changed nothing (``Found 4 slew violations`` in the first round, for
other nets, none in the second). The repair sizes and buffers a net from
its Steiner estimate, on which this net is within the limit, and it does
not act on the extracted slew.

Change
------

After its repairs, each ECO round reads the slew at every pin on the
timer (the extracted parasitics, and the placement estimate on nets that
the round changed). A buffer that drives a pin over the limit gets a twin
of the same master and input, and the two share the loads, divided at the
median along the loads' wider spread, as the clock drivers are split. The
split comes after the repairs in the round, because a repair refuses nets
that were changed outside it while the parasitics source is set
(EST-0104). The next round's extraction judges it.

The hold repair's margin goes from 3 to 5 ps. In top run 14 the route
and extraction after the first round took up to 3.1 ps of the 3 ps
margin at FF (hold -0.1 ps), and a second round of 57 minutes followed
for three endpoints.

A trial of the first round on top run 14's routed database, in a session
of its own and with the route left out, read the same first extraction
(WNS +14.5 ps at SS, hold -4.7 ps at FF), inserted 17 buffers and 194 hold
buffers, and split ``load_slew5513``, the buffer of the six pins. It
legalized 213 new or changed cells with 6.1 um of largest displacement.

Flow
----

The global route stage was not run again: its inputs are unchanged, and
the route stage started from top run 14's global route database. The
detailed route repeated top run 14's exactly (17,285 violations after the
first pass, 2,290 after the second).

==========================================  ==============================================
Stage                                       Result
==========================================  ==============================================
detailed route (1 h 59 min, 14 threads)     17,285, 2,290, 1,285, 16, 2, 2, 0 violations
ECO, first extraction                       WNS +14.5 ps at SS, hold +3.4 ps at SS, +2.4 ps
                                            at TT and -4.7 ps at FF, clock slew 56.9 ps at
                                            SS, 6 pins over the slew limit
ECO round 1                                 no clock edit, 17 buffers on 17 nets (4 over
                                            the slew limit, 13 long wires), 194 hold
                                            buffers on 192 endpoints, ``load_slew5513``
                                            split, 213 new or changed cells, 423 nets
                                            routed again
ECO round 1 detailed route (1 h 12 min)     907, 53, 36, 2, 2, 0 violations
ECO, second extraction                      WNS +13.8 ps at SS, hold +18.1 ps at SS, +7.0
                                            ps at TT and 0.0 ps at FF (below zero), clock
                                            slew 56.8 ps at SS, 12 pins over the slew
                                            limit
ECO round 2                                 8 hold buffers on 8 endpoints,
                                            ``load_slew5514`` split, 10 new or changed
                                            cells, 19 nets routed again
ECO round 2 detailed route (1 h 6 min)      292, 20, 3, 0 violations
ECO, third extraction                       WNS +13.8 ps at SS, hold +18.1 ps at SS, +10.8
                                            ps at TT and +5.0 ps at FF, clock slew 56.8 ps
                                            at SS, no pin over the slew limit
==========================================  ==============================================

The route stage took 4 h 33 min in all (16,362 s), on 14 threads.

The first split fixed the six pins. It also moved the miss one level up
the scan enable tree. The twin of ``load_slew5513`` takes its input from
the net of ``load_slew5514``, whose twelve other staging clock gates, at
193 to 200 um, lie 80 um from that buffer and had read about 290 ps at FF.
With the twin's pin added at about 158 um they read 363 to 367 ps. The
second round split ``load_slew5514`` in the same way, and the third
extraction read no pin over the limit.

The routed path from ``load_slew5513`` to the far clock gates of top run
14 measures about 4.0 kOhm in its SPEF for 62 um, since the net is routed
on M2 and M3. The scan enable tree that the placement's repair built is a
chain of buffers, each with 49 to 73 loads spread over up to 130 um, and
the extracted slew on such a net is far above the Steiner estimate that
the repairs size it by. The split in the ECO mends each net that reads
over the limit, one level of the tree a round. Building that tree with
fewer loads a net at placement would remove the cause, and was not tried.

The hold margin of 5 ps did not save the second round: the first round's
route took 5.0 ps of it at FF, against 3.1 ps in top run 14, and left
hold just below zero.

Sign-off
--------

The whole sign-off run of top run 15 (``signoff run signoff/ccu_top.toml
-j 8 --record``, 63 minutes beside the own checks) ended::

    SIGNOFF PASS ccu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``slack`` passed all 54 items: setup +13.8 ps at SS, hold +18.1 ps at SS,
+10.8 ps at TT and +5.0 ps at FF, in every mode. ``electrical`` passed all
19 items, narrowly on slew::

    slew/eight_bank/SS   0 pins over; worst u_column_1.beat_data[25]$_DFF_P_/D 0.3171 ns (at most 0.32)
    slew/eight_bank/FF   0 pins over; worst load_slew5514_twin_1/A 0.3162 ns (at most 0.32)

The worst pin at FF is the input of the second split's new buffer, on the
net one level further up the scan enable tree. The split moves load to
that net, as the first did, so a third round would have had this net
next, had it gone over. ``drc``, ``lvs``, ``routing``, ``clocks``,
``gatesim`` (24 of 24), ``mutants``, ``power`` (114.61 mW) and ``ir``
passed. ``record`` wrote the run's figures to ``runs/signoff.csv``, as
``--record`` asks, and did not compare them.

============================  ==============  ==============
Figure                        Top run 14      Top run 15
============================  ==============  ==============
setup at SS                   +13.9 ps        +13.8 ps
hold at SS                    +17.6 ps        +18.1 ps
hold at TT                    +9.2 ps         +10.8 ps
hold at FF                    +3.0 ps         +5.0 ps
pins over the slew limit      6 in every      none (worst
                              corner          316.2 ps at FF)
clock slew at SS (own check)  56.8 ps         56.8 ps
flat timing (own check)       pass            pass
cells in the routed top       51,002          51,116
route stage                   4 h 27 min      4 h 33 min
============================  ==============  ==============

The own checks on top run 15 with bank run 12 passed: clock slew (56.8
ps at SS, 49.6 ps at TT, 47.3 ps at FF), flat timing (setup +12.7 ps at
SS, hold +0.8 ps at FF on ``u_bank_1``'s scan chain), scan flush of all 21
chains, reset simulation, clamp simulation (13,031 cycles, 20,617 state
elements), level metrics (147,340 cells, SLVT 19.02%) and the UPF read.
``make views`` and ``make views-readback`` on top run 15 passed, every
comparison within its tolerance, the nearest the setup at the partition
scan inputs at SS (48.7 ps apart against 50 ps).
