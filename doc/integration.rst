Dunmore-CCU integration
=======================

A DPU carries eight Dunmore-CCU slices. Each slice connects to the parser on
its west edge and to the transmit scheduler on its east edge, and the eight
slices are daisy-chained on the register ring. Each slice needs ``clk``,
``ring_clk``, two resets, three supplies (``VDD``, ``VDD_SW`` and ``VSS``)
and 21 scan chain pairs. Ports, registers and their rules are given in
Dunmore-CCU interface, and the internal structure in Dunmore-CCU plan.

Supplies and bumps
------------------

``VDD`` is the always-on core rail and feeds the spine and banks 0 to 3.
``VDD_SW`` is the second core rail, at the same voltage, and feeds banks 4
to 7 in the north row. The package regulator switches it. The bumps lie on
a 50 um grid over the slice outline.

==============================  =========  ==========================
Region                          Bump rows  Nets
==============================  =========  ==========================
north row (banks 4 to 7)        2          ``VDD_SW`` and ``VSS``
spine, at its south edge        1          ``VDD`` and ``VSS``
south row (banks 0 to 3)        1          ``VDD`` and ``VSS``
==============================  =========  ==========================

Within each row the supply and ``VSS`` bumps alternate, and adjacent rows
are offset by one bump, which gives a checkerboard. The grid has 9 columns
and 4 rows, with 9 ``VDD``, 9 ``VDD_SW`` and 18 ``VSS`` bumps. Their
positions are given in Dunmore-CCU plan, Power grid and bumps. ``VSS`` is
shared by both rails.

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
relation between them is assumed. Both must run while either reset is low.
Each reset must be held low for at least 50 ns, which is five ``ring_clk``
cycles and 43 ``clk`` cycles (Dunmore-CCU interface, Resets). The resets may
be asserted and released in any order.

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

A write to ``CLEAR`` completes only when the clear has left dispatch, which
needs a credit from the record's bank. A clear for a bank held in reset
(banks 4 to 7 while bit 2 of ``CONTROL`` is set) is discarded, and its write
completes at once. Banks 4 to 7 rewrite every record to zero when they are
released, so such a clear is not needed.

``INJECT`` reads back the value last written, whether or not the error has
been used. Each write with bit 3 or bit 4 set arms one error for the next
write of an update or a clear in the named bank, and an error armed for a
bank in reset is lost.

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
Setting bit 2 before ``STATUS`` reports the north row idle loses the
updates already dispatched to banks 4 to 7. Events for them that are still
in the staging buffer wait until the row is powered up again, and can stall
ingress meanwhile.

Scan
----

Each slice has 21 scan chains, each with its own ``scan_in`` and ``scan_out``
bit, assigned as in Dunmore-CCU interface, Ports of ccu_top. Chains 0 to 19
shift on ``clk`` and chain 20 on ``ring_clk``, both at 100 MHz. Scan test
needs both rails up, since the chains of banks 4 to 7 pass through the
clamps.

``scan_mode`` is held high for the whole test. It bypasses the reset
synchronizers, so ``rst_n`` and ``ring_rst_n`` reach the flip-flops
directly, and it forces the clamps to pass. ``scan_enable`` is high while
shifting and low for capture, and it also drives the test enable of every
clock gate. Both must be low in functional operation.
