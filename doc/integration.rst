Dunmore-CCU integration
=======================

A DPU carries eight Dunmore-CCU slices. Each slice connects to the parser on
its west edge and to the transmit scheduler on its east edge, and the eight
slices are daisy-chained on the register ring. Each slice needs ``clk``,
``ring_clk``, two resets, three supplies (``VDD``, ``VDD_SW`` and ``VSS``)
and 21 scan chain pairs. Ports, registers and their rules are given in
Dunmore-CCU interface, and the internal structure in Dunmore-CCU plan.

Views
-----

``make views`` writes the integration views of ``ccu_top`` into
``build/ccu_top/handoff`` from the final routed databases of both levels.
It reads ``build/ccu_top/8_final.odb`` and ``build/ccu_bank/8_final.odb``
with their SPEF and GDS, and the partition's abstracts in
``build/ccu_top/views``. Other runs are named
by ``HANDOFF_TOP_DATABASE``, ``HANDOFF_BANK_DATABASE``, ``HANDOFF_TOP_SPEF``,
``HANDOFF_BANK_SPEF``, ``HANDOFF_TOP_GDS`` and ``HANDOFF_BANK_VIEWS``. No
flow stage is run again. ``make views-readback`` then reads every view
back with a tool of its own kind, as described under View readback.

============================  ==============================================  ================================================
File                          Built by                                        Use
============================  ==============================================  ================================================
``ccu_top.gds``               the flow's final stream, partitions merged      layout for the chip's stream, see note below
``ccu_top.lef``               OpenROAD ``write_abstract_lef``, every          placement and routing of the slice, with every
                              occupied layer blocked                          layer inside the outline blocked
``ccu_top_SS.lib``,           OpenROAD ``write_timing_model``, one session    timing of the slice in ``eight_bank`` mode,
``ccu_top_TT.lib``,           a corner, top SPEF, partitions by their         see Timing models
``ccu_top_FF.lib``            Liberty views
``ccu_top.v``                 ``write_verilog`` of the top's database,        gate-level simulation, equivalence, and timing
                              fill and decap cells removed, so not an         of modes the models leave out
                              LVS netlist
``ccu_bank.v``                ``write_verilog`` of the partition's database   as above, for the eight partition instances
``ccu_top.spef``              the flow's extraction of the top                with ``ccu_top.v``
``ccu_bank.spef``             the flow's extraction of the partition          with ``ccu_bank.v``, once for each instance
``ccu_bank.lef``,             the partition's abstract and timing views       reading the top's netlist with the partitions as
``ccu_bank_SS.lib``,          that the top was built on                       abstracts
``ccu_bank_TT.lib``,
``ccu_bank_FF.lib``
``ccu_top.eight_bank.sdc``,   copies of the project's constraints             the modes' clocks, budgets and exceptions
``ccu_top.four_bank.sdc``,
``ccu_top.scan_shift.sdc``
``ccu_top.upf``               copy of the project's power intent              the switched rail and its isolation
``ccu_top.bumps.csv``         copy of the committed bump map                  bump positions and nets, in um from the origin
============================  ==============================================  ================================================

Both levels are extracted once, with the kit's single set of extraction
rules, and the same SPEF serves the SS, TT and FF corners, as in the
project's own sign-off. The fakeram has no layout, so each
``fakeram_256x64`` instance is an empty cell in the GDS and the chip's
stream must take its layout from the memory's supplier. The SDC files
source the sign-off tool's ``sdc.tcl`` for the port budgets' reference
register (see Port budgets). The four-bank SDC reads the eight-bank one
from its own folder, so the three files must stay together.

The static drop of both rails and the clamp simulation go with the views,
and ``make views`` builds neither. ``make ir-final-top`` writes the top's
drops at the eight-bank and four-bank peaks to ``build/checks/ir_final``,
``make ir-maps`` adds the partition's drops and writes
``build/checks/ir_maps/summary.txt`` with a map of each rail, and ``make
clamp-xsim`` writes its report to ``build/checks/clamp_xsim``.

The figures in this document come from the set built from top run 16
and bank run 12, the partition run whose views top run 16 was built on,
unless a section names another run. Both runs give SIGNOFF PASS, but
not from one ``make signoff`` run (Dunmore-CCU README).

Outline and pins
----------------

The slice is 431.892 um wide and 230.580 um tall, origin at its lower
left corner. Every signal pin sits on the west or east edge, on M4 or M6,
between y = 88.9 um and y = 141.7 um, within the spine, and clear of the
M6 straps. Pins are placed with the cells, so the table below holds for
top runs 11 to 15, which share their placement, and for top run 16,
whose port pins in its final database are the same as top run 15's in
layer and position.

=================================================  =====  ======  ===============
Ports                                              Edge   Layers  y (um)
=================================================  =====  ======  ===============
``clk``                                            west   M4      141.7
``ring_clk``                                       west   M4      96.0
``rst_n``, ``ring_rst_n``                          west   M4      95.8 to 96.2
``s_axis_tdata``, ``s_axis_tvalid``,               west   M4, M6  102.5 to 141.5
``s_axis_tready``
``ring_in_valid``, ``ring_in_data``                west   M4      91.5 to 94.4
``scan_enable``, ``scan_mode``                     west   M4      137.4 to 137.6
``egress_data``, ``egress_valid``,                 east   M4, M6  93.7 to 131.3
``egress_ready``
``ring_out_valid``, ``ring_out_data``              east   M4      91.0 to 93.5
``scan_in``, ``scan_out`` of chains 0 to 3, 8 to   west   M4, M6  88.9 to 141.7
11, 16, 17 and 20
``scan_in``, ``scan_out`` of chains 4 to 7, 12 to  east   M4, M6  88.9 to 141.7
15, 18 and 19
=================================================  =====  ======  ===============

The partition's abstract is 101.466 um by 84.780 um, with its 277 signal
pins on M5 along the edge that faces the spine, and ``VDD`` and ``VSS`` on
M6 straps.

Supplies and bumps
------------------

``VDD`` is the always-on core rail and feeds the spine and banks 0 to 3.
``VDD_SW`` is the second core rail, at the same voltage (0.63 to 0.77 V,
0.70 V nominal), and feeds banks 4 to 7 in the north row. The package regulator switches it. The bumps lie on
a 50 um grid over the slice outline.

==============================  =========  ==========================
Region                          Bump rows  Nets
==============================  =========  ==========================
north row (banks 4 to 7)        2          ``VDD_SW`` and ``VSS``
spine                           1          ``VDD`` and ``VSS``
south row (banks 0 to 3)        2          ``VDD`` and ``VSS``
==============================  =========  ==========================

Within each row the supply and ``VSS`` bumps alternate, and adjacent rows
are offset by one bump, which gives a checkerboard. The grid has 9 columns
and 5 rows, with 14 ``VDD``, 9 ``VDD_SW`` and 22 ``VSS`` bumps. Their
positions are given in Dunmore-CCU plan, Power grid and bumps. ``VSS`` is
shared by both rails.

The slice takes its supplies from the bumps, whose positions and nets are
listed in ``ccu_top.bumps.csv``. The supply pins of ``ccu_top.lef`` are
only the ends of the grid at the outline (``VDD`` on M1, M2, M6 and M8,
``VSS`` on M1, M2 and M6 to M9, ``VDD_SW`` on M7 to M9 along the north
edge). They serve the chip's connectivity checks and are not meant as feed
points. M8 and M9 inside the outline carry the slice's own mesh, so the
chip routes nothing over it.

The UPF (``upf/ccu_top.upf``) places banks 4 to 7 in the power domain
``SWITCHED`` on ``VDD_SW`` and the rest of the slice in ``TOP`` on ``VDD``.
Every output of ``SWITCHED`` enters the always-on top through a kit AND gate
(``ccu_clamp``, instances ``u_clamp_4`` to ``u_clamp_7``), and the UPF states
these gates as the isolation strategy ``switched_outputs``:

=====================  ==========================================
Field                  Value
=====================  ==========================================
Isolation signal       ``north_pass``
Isolation sense        low
Clamp value            0
Location               parent (the always-on top)
=====================  ==========================================

``north_pass`` is low while bit 1 of ``CONTROL`` is set and ``scan_mode`` is
low. The clamps are ordinary gates, and no isolation cell is to be inserted.
Note that the UPF does not name the clamp instances, so a tool that inserts
isolation from the UPF must be told to keep to the existing gates.

``make upf-read`` reads the UPF with OpenROAD on the top's synthesized
netlist. OpenROAD implements none of the supply, supply set and power state
commands, so the read lists those lines and does not check them. It fails on
any other command or option that OpenROAD does not know, on any warning of
the reader, on a domain element that is no instance, on an isolation signal
that is no net, and on an output of ``SWITCHED`` that drives anything but a
gate on the isolation signal.

Clocks and resets
-----------------

``clk`` (850 MHz) and ``ring_clk`` (100 MHz) are independent, and no phase
relation between them is assumed. Either may run slower, as long as ``clk``
is no slower than ``ring_clk`` (Dunmore-CCU interface, Ports of ccu_top).
Both must run while either reset is low. Either clock may stop while both
resets are high, and a frame in flight then waits until it runs again. Each
reset must be held low for at least five ``ring_clk`` cycles and 43 ``clk``
cycles, whichever is longer, which is 50 ns at 850 and 100 MHz (Dunmore-CCU
interface, Resets). The resets may be asserted and
released in any order.

After ``rst_n`` the slice is in four-bank mode with the clamps on and banks
4 to 7 in reset, whether or not ``VDD_SW`` is up. Banks 0 to 3 then write
their records, which takes about 264 ``clk`` cycles, before they take
updates. Events accepted meanwhile wait in the staging buffer. To run on
eight banks after a core reset, the north row is powered up as below. A
ring reset alone changes no configuration and needs no action.

Each partition takes its reset from a register of the top, one ``clk`` edge
after the core reset reaches the top's flip-flops. In a simulation that
starts from an arbitrary state, the partitions run for that edge before
they are reset, so the assertions of the RTL must be held off until
``rst_n`` first rises, as the project's testbench does.

Timing models
-------------

``ccu_top_SS.lib``, ``ccu_top_TT.lib`` and ``ccu_top_FF.lib`` model the
``eight_bank`` mode, with ``scan_mode`` and ``scan_enable`` low. Each was
written in an OpenROAD session of its own, so that no corner borrows
another's delays, from ``ccu_top.eight_bank.sdc`` less its driving cell.
The eight partitions are timed inside the model by their own Liberty views
of the same corner.

A model holds, for each input, setup and hold arcs to the clock that
samples it, and for each output a clock-to-output arc, with the clock
insertion delay counted in. The arcs carry no derate and no clock
uncertainty, so the chip's constraints must add the 5% early and late
derates and the uncertainty (35 ps setup, 10 ps hold). The insertion delay is
given as ``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock
pins. The model writer leaves the partitions' own clock latency out of the
least insertion of ``clk``, and its greatest insertion at TT and FF fell
144 to 180 ps short of the timer's (models of top run 16), so the flow
writes both paths again from the timer's latency, on the top with its
partitions' views and their own clock tree paths counted in, without
derates. Rise and fall then carry the same figure, the least minimum and
the greatest maximum. ``make views-readback`` compares them with the
timer's latency on the written netlist and SPEF (tolerance 2 ps). In the
models built from top run 19 with bank run 12 they agree to 0.1 ps:

======  ======================  =======================
Corner  ``clk`` (ps)            ``ring_clk`` (ps)
======  ======================  =======================
SS      435.7 to 645.3          122.2 to 151.7
TT      332.6 to 471.8          93.0 to 113.8
FF      273.8 to 378.0          76.6 to 93.7
======  ======================  =======================

The port budgets of the specification count from the mean clock arrival
at the slice's port registers, which is 525.6 ps for ``clk`` and 136.0 ps
for ``ring_clk`` at SS, and 323.3 ps and 86.3 ps at FF (``make
flat-timing`` on top run 16). The chip's clock tree must therefore reach
the slice's clock pins that much earlier than the parser's and the
scheduler's registers for the budgets to hold as specified.

Two limits of the models must be kept in mind. A clock-to-output arc holds
the longest path only, so the hold slack that a model gives at an output
is optimistic, by up to 39 ps at SS and 24 ps at FF on the ingress and
egress outputs and by up to 342 ps on the ``scan_out`` bits of banks 4 to
7 (top run 11b). Hold at the outputs must be taken from ``ccu_top.v`` and the SPEF. The
resets are modelled as setup arcs that count the clock's insertion delay
in, whereas the project's SDC bounds them by one core period with clock
latency ignored. The chip times them against the models' arcs with its
own clocks, and a bound of its own that ignores clock latency would read
them short by the insertion delay.

``four_bank`` differs from ``eight_bank`` only by the clamps' case
analysis, which removes the paths out of banks 4 to 7, and it has the same
port budgets. The eight-bank models therefore bound its port timing. The
``scan_shift`` mode (both clocks at 100 MHz, ``scan_mode`` and
``scan_enable`` high, 5 ns on every port) is not in the models. It is timed
from ``ccu_top.v``, ``ccu_bank.v`` and both SPEF files with
``ccu_top.scan_shift.sdc``, flat, as the project's ``make flat-timing``
does, and ``four_bank`` can be timed exactly the same way with its own SDC.

Port budgets
------------

The budgets are external delays on the slice's ports, counted from the
mean clock arrival at its port registers. The SDC files set it by a
reference pin that ``sdc.tcl`` picks on the built tree. Minimum external
delays are 0 in every mode.

=========================================  ============  ==============================  ==============
Ports                                      Clock         ``eight_bank``, ``four_bank``   ``scan_shift``
=========================================  ============  ==============================  ==============
``s_axis_tvalid``, ``s_axis_tdata``,       ``clk``       470 ps                          5 ns
``s_axis_tready``
``egress_valid``, ``egress_data``,         ``clk``       530 ps                          5 ns
``egress_ready``
``ring_in_*``, ``ring_out_*``              ``ring_clk``  5 ns                            5 ns
``scan_in``, ``scan_out``, chains 0 to 19  ``clk``       470 ps                          5 ns
``scan_in[20]``, ``scan_out[20]``          ``ring_clk``  470 ps                          5 ns
``rst_n``, ``ring_rst_n``                  none          1.176 ns bound                  1.176 ns bound
=========================================  ============  ==============================  ==============

The resets carry no external delay. Their paths are bounded by one core
period from the port, with clock latency ignored, and have no hold check.

Ring addressing
---------------

The ring runs from ``ring_out_*`` of one slice to ``ring_in_*`` of the next.
The host addresses a slice by the hop count in byte 0 of the frame. A frame
sent with hop count k is executed by the slice k places down the chain,
counting the first slice as 0. Every slice sends the frame on with the hop
count decremented modulo 256, including the slice that executes it. With
eight slices, a frame sent with hop count k leaves the last slice with hop
count (k - 8) modulo 256 and with ``done`` set by slice k, or ``refused`` if
that slice's core was in reset.

Only one frame may be on the ring at a time. The host sends the next frame
only after the previous one has come back out of the last slice, because a
slice holds one frame and discards a frame that arrives while it is busy.

A write of value v to register a of slice k is the frame k, 0x01, a,
v[7:0], v[15:8], v[23:16], v[31:24].

A read of register a of slice k is sent with command 0x00. Its data bytes
are replaced by the executing slice and may carry any value (zero below).
Register addresses and values are given in Dunmore-CCU interface,
Registers. With eight slices the frame leaves the last slice as follows,
where r is the value read.

=====  =========  ======================  ======================
Byte   Sent       Returned, executed      Returned, refused
=====  =========  ======================  ======================
0      k          (k - 8) modulo 256      (k - 8) modulo 256
1      0x00       0x80                    0x40
2      a          a                       a
3      0x00       r[7:0]                  0x00
4      0x00       r[15:8]                 0x00
5      0x00       r[23:16]                0x00
6      0x00       r[31:24]                0x00
=====  =========  ======================  ======================

A slice that passes the frame on changes byte 0 only. Slice k sets bit 7
of byte 1 (``done``) and writes r into bytes 3 to 6, or, while its core is
in reset, sets bit 6 (``refused``) and leaves the data bytes as they came.
No slice clears either bit, so the host must send both as 0. Command bits
[5:1] return as sent. A write returns in the same way with byte 1 at 0x81,
or 0x41 when refused, and its data bytes unchanged.

A write to ``CLEAR`` completes only when the clear has left dispatch, which
needs a credit from the record's bank. A clear is discarded when its bank
has returned no credit since its reset (a bank held in reset, one still
initializing, or one released under the clamps), and for banks 4 to 7 while
bit 1 of ``CONTROL`` is set. Its write then completes at its access like a
write to any other register. A bank rewrites every record to zero when it
initializes.

``INJECT`` reads back the value last written, whether or not the error has
been used. Each write with bit 3 or bit 4 set arms one error for the next
write of an update or a clear in the named bank, and an error armed for a
bank in reset is lost.

Frame timing
------------

A slice takes the whole frame before it sends any of it on. The delay of a
frame through one slice is counted in ``ring_clk`` cycles from the cycle in
which byte 0 is on ``ring_in_data`` to the cycle in which it is on
``ring_out_data``, and the other six bytes follow byte 0 on consecutive
cycles. The slices are assumed to be connected directly, with no register
between them.

======================================  ===============================
Slice                                   Delay (``ring_clk`` cycles)
======================================  ===============================
passes the frame on                     8
executes the frame                      12 + m (13 at 850 and 100 MHz)
refuses the frame (core in reset)       9
======================================  ===============================

A slice that passes the frame on sends byte 0 at the edge after it has
taken byte 6. The executing slice sends the frame on only after the access
has completed in the core, because the returned frame carries ``done`` and
the value read. The access is a four-phase request and acknowledge between
the ring node (``u_ring``) and the register block (``u_control``). In the
table, ``ring_clk`` edges are numbered from the edge that takes byte 0,
and the other edges are counted after the change named.

=============================================  ===================================
Event                                          Edge
=============================================  ===================================
address, command and write data held           ``ring_clk`` edge 7
request raised                                 ``ring_clk`` edge 8
request seen in the core                       second ``clk`` edge after the rise
register accessed, acknowledge raised          third ``clk`` edge after the rise
acknowledge seen by the ring node              second ``ring_clk`` edge after the
                                               rise
request dropped, ``done`` and read data        next ``ring_clk`` edge, 10 + m
stored
byte 0 sent on                                 next ``ring_clk`` edge, 11 + m
acknowledge dropped                            third ``clk`` edge after the request
                                               falls
=============================================  ===================================

The access itself takes one ``clk`` cycle. m is the number of ``ring_clk``
cycles, rounded up, from the rise of the request to the rise of the
acknowledge, which lies two to three ``clk`` cycles after it. At 850 MHz
and 100 MHz three ``clk`` cycles (3.5 ns) fit in one ``ring_clk`` cycle, so
m is 1 and the request is high for three ``ring_clk`` cycles. m grows by
one for every further ``ring_clk`` cycle that three ``clk`` cycles span, up
to 3 where ``clk`` is as slow as ``ring_clk``. Over that whole range the
ring node sees the acknowledge low again before it sends byte 6, so a later
frame never waits for it. A refused frame raises no request, and the slice
sends it on one cycle later than a frame that it passes.

A write to ``CLEAR`` that goes to dispatch raises the acknowledge at the
third ``clk`` edge after its access at the earliest, once dispatch has
taken the clear, and later when the record's bank has no credit. Its frame
is delayed by that wait, rounded up to whole ``ring_clk`` cycles, and the
host cannot predict it. A discarded clear raises the acknowledge at its
access, as in the table.

With eight slices, byte 0 of a frame for one of them leaves the last slice
7 x 8 + 12 + m cycles after the host sent it (69 at 850 and 100 MHz), and
byte 6 six cycles later. A frame that no slice executes (hop count 8 or
more) takes 64 cycles for byte 0. The host can send the next frame once
byte 6 has returned, which gives one access every 76 ``ring_clk`` cycles at
best (7.6 us). The host should wait for the returned frame rather than for
a fixed time, since a ``CLEAR`` write or a slower ``clk`` lengthens it.

North row
---------

The sequences below write ``CONTROL`` (address 0x00) of one slice and read
its ``STATUS`` (address 0x02). Bit 0 of ``CONTROL`` selects eight-bank mode,
bit 1 turns the clamps on and bit 2 holds banks 4 to 7 in reset.

Power-down, from eight-bank operation:

=====  ==========================================  ================================================
Step   Action                                      Effect
=====  ==========================================  ================================================
1      write ``CONTROL`` = 0x00000000              four-bank mode, new events for banks 4 to 7
                                                   are dropped
2      read ``STATUS`` until bit 0 is 1            no event or clear for banks 4 to 7 is left
                                                   between the ingress and egress handshakes
3      write ``CONTROL`` = 0x00000002              clamps on
4      write ``CONTROL`` = 0x00000006              banks 4 to 7 held in reset
5      regulator removes ``VDD_SW``
=====  ==========================================  ================================================

Power-up, from the state after step 5 or after a core reset:

=====  ==========================================  ================================================
Step   Action                                      Effect
=====  ==========================================  ================================================
1      regulator raises ``VDD_SW`` and reports
       it good
2      write ``CONTROL`` = 0x00000004              clamps off, banks 4 to 7 still in reset
3      write ``CONTROL`` = 0x00000000              banks 4 to 7 released, they initialize
4      write ``CONTROL`` = 0x00000001              eight-bank mode
=====  ==========================================  ================================================

The host's delays between these writes do not matter, because dispatch sends
to banks 4 to 7 only after they have initialized. Between steps 3 and 4 the
host may read ``STATUS`` until bits [15:12] are set, so that events for
banks 4 to 7 do not wait in the staging buffer and stall ingress while the
banks initialize.

``VDD_SW`` may be off only while bits 1 and 2 of ``CONTROL`` are both set.
While either bit is set, and after a release under the clamps, a ``CLEAR``
for banks 4 to 7 is discarded (Ring addressing).

Setting bit 2 before ``STATUS`` reports the north row idle loses the
updates and clears for banks 4 to 7 that reached dispatch at or before the
edge at which the write takes effect, apart from those that have passed
their column merge by the next edge. Events for them that are still in the
staging buffer wait until the row is powered up again, and can stall
ingress meanwhile.

Setting bit 1 before ``STATUS`` reports the north row idle loses the update
or clear behind every response that banks 4 to 7 send after the write takes
effect. The ``req_credit`` pulses and error counts of those banks are lost
in the clamps as well. Once a response has been lost, ``STATUS`` bit 0
stays 0 until bit 2 is set. Bit 1 must not be cleared again before bit 2
has been set, because the lost credits leave those banks short of credits
until their next reset.

Scan
----

Each slice has 21 scan chains, each with its own ``scan_in`` and ``scan_out``
bit, assigned as in Dunmore-CCU interface, Ports of ccu_top. Chains 0 to 19
shift on ``clk`` and chain 20 on ``ring_clk``, both at 100 MHz. Scan test
needs both rails up, since the chains of banks 4 to 7 pass through the
clamps.

=====================  ==============  ==========  =====================================
Chain                  Clock           Flip-flops  Flip-flops of
=====================  ==============  ==========  =====================================
0, 2, 4 ... 14         ``clk``         1,133       chain 0 of bank 0, 1, 2 ... 7
1, 3, 5 ... 15         ``clk``         1,133       chain 1 of bank 0, 1, 2 ... 7
16                     ``clk``         2,817       the top, west half of the spine
17                     ``clk``         2,817       the top, west half of the spine
18                     ``clk``         2,817       the top, east half of the spine
19                     ``clk``         2,816       the top, east half of the spine
20                     ``ring_clk``    122         the top, every ``ring_clk`` flip-flop
=====================  ==============  ==========  =====================================

A slice holds 29,517 scan flip-flops, 11,389 in the top and 2,266 in each
partition. Chains 0 to 15 are the partitions' own chains, wired to the
slice's pins with no flip-flop of the top between. The longest chain sets
the shift length of a pattern at 2,817 cycles (28.2 us at 100 MHz). The
lengths of chains 16 to 20 are from the scan stage log of top run 13, and
those of chains 0 to 15 from the scan chain report of bank run 12, whose
views top run 13 was built on. The top's chains are stitched again after
the clock tree with the same flip-flops (Dunmore-CCU plan, Scan), and a
trace from each ``scan_in`` through the flip-flops' scan inputs gives the
same lengths in the final databases of both runs.

``scan_mode`` is held high for the whole test. It bypasses the reset
synchronizers, so ``rst_n`` and ``ring_rst_n`` reach the flip-flops
directly, and it forces the clamps to pass. ``scan_enable`` is high while
shifting and low for capture, and it also drives the test enable of every
clock gate. Both must be low in functional operation.

There is no capture mode of its own. With ``scan_enable`` low and
``scan_mode`` high, every flip-flop loads its D input at an edge of its own
clock (``clk`` for chains 0 to 19, ``ring_clk`` for chain 20), and the
clock gates follow their functional enables. No constraint file times this
state. ``ccu_top.scan_shift.sdc`` holds ``scan_enable`` high by case
analysis and times only the shift, with both clocks at 100 MHz. The
capture paths are the functional paths, which ``ccu_top.eight_bank.sdc``
times with ``clk`` at 850 MHz and ``ring_clk`` at 100 MHz, so a capture
edge at those frequencies or lower is covered. The clamps pass in capture
as they do in ``eight_bank`` with the clamps off, and the reset bypass is
timed in ``scan_shift`` against one core period. ``scan_enable`` and
``scan_mode`` are constants by case analysis in every mode and carry no
input delay, so a change of either is not timed and must settle between the
last shift edge and the capture edge. The paths between ``clk`` and
``ring_clk`` have no hold check in any mode, so a capture that pulses both
clocks is not timed across the ring handshake.

View readback
-------------

``make views-readback`` reads every view back with a tool and compares it
with the routed databases that it came from. It fails where a view is
missing, a tool stops, or a figure differs by more than its tolerance.
``make views-readback-bad`` moves one pin of ``ccu_top.lef`` to M2
(``tests/cases/ccu_top_moved_pin.sed``) and puts the FF model in place of
the SS one, and the readback then fails on the pin's shapes and on the
setup and hold of the ports.

The netlists are linked in OpenROAD on the kit's LEF, ``ccu_top.v`` with
the partitions as ``ccu_bank.lef``, and their instances by cell and their
ports are compared with the databases, fill left out. The abstracts are
read in OpenROAD, and their size and the layer and rectangle of every pin
are compared with the database's die and pins. A wrapper that instantiates
``ccu_top`` by its ports is linked on ``ccu_top.lef``. KLayout reads the
GDS for its top cell, outline, partitions and SRAM cells.

The timing views are read in OpenSTA in three ways at each corner: the
flat top from both netlists and both SPEF files (the partition's once for
each instance), the top's netlist and SPEF with the partitions by their
Liberty views, and the wrapper on the model. The worst setup and hold
slack through every port is compared. The model's clock tree paths of
each clock (the least minimum and the greatest maximum over rise and
fall), read from its Liberty text, are compared with the latency that
OpenSTA reports on the partition views with the partitions' clock tree
paths counted in, within 2 ps. Because a model holds no derate and
no reference register, all three are timed with ``ccu_top.eight_bank.sdc``
less its driving cell, its derates and its latency-free bounds, with the
port delays counted from the clock edge at the port and with the resets as
inputs of their clocks. The slacks are therefore comparison figures, not
sign-off figures.

The figures below are from ``make views`` and ``make views-readback`` on
top run 16 with bank run 12. On four threads, after the top's sign-off
run, the two together took 9 minutes. Every comparison of the table
passed. The nearest to its tolerance is the setup at the partition scan
inputs at SS, 48.1 ps apart against 50 ps (top run 15: 48.7 ps). On top
run 13 the hold there was 50.8 ps apart and failed, so this tolerance is
met only narrowly. The readback as a whole failed there on the clock
insertion of ``clk``, which it compares since top run 16 (above). On top
run 19 with bank run 12, with the models' clock tree paths written again,
every comparison passed (72 items), the clock insertion within 0.1 ps and
the partition scan inputs' setup at SS 48.2 ps apart.

==========================================  ===============================  ==================  ==================  ==================
Check                                       Tolerance                        SS                  TT                  FF
==========================================  ===============================  ==================  ==================  ==================
``ccu_top.v`` instances, ports              equal                            53,900, 334 equal   same view           same view
``ccu_bank.v`` instances, ports             equal                            13,188, 277 equal   same view           same view
``ccu_top.lef`` size, pins                  equal                            431.892 x 230.580,  same view           same view
                                                                             337 pins equal
``ccu_bank.lef`` size, pins                 equal                            101.466 x 84.780,   same view           same view
                                                                             279 pins equal
GDS top cell, partitions, SRAM cells        equal                            ``ccu_top``, 8, 4   same view           same view
                                                                             in each
GDS outline against the die                 10 nm an edge                    9 nm below          same view           same view
Loaded drivers without parasitics           none                             0                   0                   0
Model against partition views, setup        1 ps                             0.4 ps              0.4 ps              0.5 ps
Model against partition views, input hold   1 ps                             0.0 ps              0.0 ps              0.0 ps
Model against flat, top ports, setup        1 ps                             0.4 ps              0.4 ps              0.5 ps
Model against flat, top ports, input hold   1 ps                             0.0 ps              0.0 ps              0.0 ps
Model against flat, partition scan inputs   50 ps                            48.1 ps, 36.3 ps    43.7 ps, 31.1 ps    34.6 ps, 23.1 ps
Model against flat, partition scan outputs  50 ps                            3.6 ps              4.5 ps              4.4 ps
Model against flat, output hold             not judged                       38.7 ps, 307 ps     30.8 ps, 227 ps     24.1 ps, 183 ps
Model against timer, ``clk`` insertion      2 ps                             109.8 ps, 0.0 ps    81.5 ps, 180.4 ps   65.4 ps, 144.0 ps
(least, greatest)                                                            (fails)             (fails)             (fails)
Model against timer, ``ring_clk``           2 ps                             0.0 ps, 0.0 ps      0.1 ps, 0.0 ps      0.0 ps, 0.0 ps
insertion (least, greatest)
Worst port setup slack, flat and model      shown                            -406.3, -406.1 ps   -140.4, -140.2 ps   12.9, 13.1 ps
Worst input hold slack, flat and model      shown                            -445.1, -445.1 ps   -336.4, -336.4 ps   -278.1, -282.3 ps
==========================================  ===============================  ==================  ==================  ==================

The partition scan ports are the ``scan_in`` and ``scan_out`` bits of
chains 0 to 15, which are wired to partition pins without a register of
the top between. There the partition's Liberty view differs from the flat
partition, because its check arcs are single values taken at an ideal
input slew. For the scan inputs the figures are setup, then hold. For
output hold the first figure is the worst of the top's own outputs and
the second that of the partitions' ``scan_out`` bits.
Negative slacks here come from the comparison constraints, which give the
ports no share of the clock insertion delay, so they are not the slice's
timing.

Not checked: the GDS's shapes against the DEF (sign-off's ``drc`` and
``lvs`` read the same stream, ``build/ccu_top/ccu_top.gds``), the models at input slews and output loads
other than the comparison's (no driving cell, 4 fF), the ``four_bank`` and
``scan_shift`` SDC files, which the readback does not read, and the UPF
and bump map, which are copies. The netlists are written without supply
pins.
