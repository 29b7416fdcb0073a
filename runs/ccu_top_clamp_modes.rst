Clamp simulation across a power cycle of the north row
========================================================

The clamp simulation runs the routed top of top run 9 with the final
netlist of bank run 9 in all eight partition positions, since top run 9
was built on bank run 9's views. Until this run it covered only the
four-bank state after a core reset, with ``u_bank_4`` to ``u_bank_7``
replaced by a model whose outputs were always unknown. It now follows one
power cycle of the north row from the ports, in the order given in
Dunmore-CCU integration, North row, and the north partitions run their
gate-level logic whenever ``VDD_SW`` is up.

Method
------

``VDD_SW`` off is modelled by forcing all 137 output bits of each north
partition unknown and setting every word of its four macros unknown.
``VDD_SW`` on releases the outputs and gives every one of the 9,132 state
elements of the north partitions a random power-up value for two clock
edges, while ``CONTROL`` still holds the row in reset. The reset then
brings the outputs to their reset values, which the bench checks before it
turns the clamps off. The macros keep their unknown words until the
partitions' initialization rewrites them.

Every flip-flop and clock-gate latch of the always-on top and of
``u_bank_0`` to ``u_bank_3`` (20,517 state elements) and every output port
is read after each ``clk`` edge, in every phase. The state of the north
partitions is read once, at the end of each eight-bank phase. It is not
read every cycle because the macro model gives an unknown word whenever
it is not enabled, and the pipeline's check register takes such a word in
the power-up cycles, when the random power-up state can enable it. A first
trial that read them every cycle found ``u_pipeline/check_record`` of
``u_bank_4`` unknown from the first cycle after power-up. That register
stays unknown inside the partition until the bank's first read, and a
silicon macro gives some word there instead.

Events are random over all 4,096 connections with ``s_axis_tvalid`` high
90% of the time and ``egress_ready`` randomly low, as before. The host
writes ``CONTROL`` back to back and polls ``STATUS`` where the sequence
calls for it. During a write that changes the bank count, events for banks
4 to 7 are kept from the ingress, because the bench can't see the edge at
which the write takes effect. The bench keeps the expected record of each
connection from the events it applied and compares the last egress beat of
every connection with it, for the north connections when the row reports
idle and for all connections at the end. The counters are compared with
the ports at the end, as in the four-bank run.

Phases
------

``make clamp-xsim`` ran at commit 8744383, with ``CLAMP_TOP_DATABASE``
set to top run 9's ``8_final.odb`` and ``CLAMP_BANK_NETLIST`` to bank run
9's ``8_final.v``, seed 1 and 2,000 traffic cycles a phase:

===  ==============================  =======  ==========  ========  =========  =======  ========  =======
No.  Phase                           Cycles   Always-on   North     Events     Dropped  Beats     Unknown
                                              elements    elements  (north)             (north)   cycles
===  ==============================  =======  ==========  ========  =========  =======  ========  =======
1    four-bank after reset,          2,172    20,517      --        1,755      852      870       0
     ``VDD_SW`` off                                                 (852)               (0)
2    power-up                        944      20,517      --        849 (328)  328      503 (0)   0
3    eight-bank traffic              2,143    20,517      9,132     1,661      0        1,573     0
                                                                    (838)               (776)
4    power-down                      715      20,517      --        543 (242)  242      388 (59)  0
5    four-bank traffic,              2,142    20,517      --        1,921      934      965       0
     ``VDD_SW`` off                                                 (934)               (0)
6    power-up                        944      20,517      --        845 (328)  328      489 (0)   0
7    eight-bank traffic and drain    3,971    20,517      9,132     1,657      0        1,700     0
                                                                    (843)               (833)
--   whole run                       13,031                         9,231      2,684    6,488     0
===  ==============================  =======  ==========  ========  =========  =======  ========  =======

Always-on elements are read every cycle of the phase, north elements once
at its end. Unknown cycles count the cycles with an unknown always-on
state element or output port. The power-up phases run from ``VDD_SW`` on
to the write of eight-bank mode, and the power-down phase from the write
of four-bank mode to ``VDD_SW`` off.

The run printed::

    cycle 2217: VDD_SW on, power-up values in 9132 state elements of u_bank_4 to u_bank_7
    cycle 2981: STATUS reads 0000ff01, u_bank_4 to u_bank_7 initialized
    cycle 5659: STATUS reads 0000ff01, north row idle
    cycle 5659: 705 records compared with their events in u_bank_4 to u_bank_7
    cycle 6017: VDD_SW off
    cycle 13074: 2518 records compared with their events
    events accepted 9231, dropped 2684, egress beats 6488 (window 153, full 6335), ready low 2768 cycles, ring reads 61
    CLAMP XSIM PASS: 13031 cycles, 20517 state elements, 9132 of u_bank_4 to u_bank_7, 9231 events, 6488 egress beats
    clamp xsim: 29 s to build, 848 s to simulate

No unknown reached an always-on state element or port in any phase. The
north partitions' state was fully known at the end of both eight-bank
phases. ``EVENTS_ACCEPTED``, ``EVENTS_DROPPED``, the sum of the two
eviction counters against the egress beats, and both error counters read
as expected, and every record matched its events.

=========================  ===================================  ===================================
Figure                     Four-bank run (top run 9)            This run (top run 9)
=========================  ===================================  ===================================
modes                      four-bank after reset                four-bank, power-up, eight-bank,
                                                                power-down, four-bank, power-up,
                                                                eight-bank
north partitions           outputs always unknown               bank run 9 netlist, outputs forced
                                                                unknown while ``VDD_SW`` is off
cycles read                5,965                                13,031
state elements read        20,517                               20,517 each cycle, 9,132 north at
                                                                the end of each eight-bank phase
events accepted            3,370                                9,231
egress beats               1,692                                6,488
records compared           none                                 705 north at power-down, 2,518 at
                                                                the end
unknown cycles             0                                    0
=========================  ===================================  ===================================

Bad inputs
----------

``make clamp-xsim-open`` runs the simulation on each bad input and passes
when the simulation fails with the named unknown. The simulation now stops
after the phase in which the first unknown was seen. The target passed in
921 s, beside the run above, with these results:

==========================================  =============================================  =======
Case                                        Result                                         Time
==========================================  =============================================  =======
``ccu_top_open_clamp.sed``                  fails in phase 1, ``u_control.corrected_``     160 s
                                            ``events[5]`` unknown from cycle 46
``ccu_top_open_scan_clamp.sed``             fails in phase 1, ``scan_out[12]`` unknown     190 s
                                            from cycle 44
``ccu_top_power_down_unclamped.hex``        fails in phase 5, ``u_control.corrected_``     571 s
                                            ``events[4]`` to ``[7]``, ``uncorrectable_``
                                            ``events[4]`` to ``[7]`` and ``scan_out``
                                            unknown from cycle 5840
==========================================  =============================================  =======

The time is the script's own count of its build and simulation. The new
case replaces the writes after the idle status by a single write
of ``CONTROL`` = 0x4, which holds the row in reset with the clamps off.
When ``VDD_SW`` is then removed, the error pulses of the north partitions
reach the error counters and the north chains reach ``scan_out`` in the
next cycle.

Not checked
-----------

One seed was run, with zero delay. The host's writes follow each other at
once, so longer gaps between them were not simulated. Removing and raising
``VDD_SW`` is a single event, so a slow ramp, in which the north outputs
pass through intermediate levels, is not modelled. The north registers get
random power-up values rather than unknown ones, as the always-on registers
without reset do at the core reset. A reset of the north row before it
reports idle, scan mode, and a core or ring reset during the sequence were
not simulated.
