ccu_top clock tree
==================

The top's clock tree stage (``make cts-top``, ``flow/ccu_top/cts.tcl``)
loads SS and FF together with the partitions' timing views of each corner,
builds the tree and repairs setup and hold at both corners. The trials
below ran on top run 5's placement with the views of bank run 7, each from
the same placed database. Only the last structure went on to routing.

First tree: partitions as macro sinks
-------------------------------------

With the eight ``clk`` pins of the partitions left on ``clk``, the tree
builder gave them a macro tree and put a chain of eight ``BUFx12`` delay
buffers (``delaybuf_51_clk`` to ``delaybuf_58_clk``, 175 ps) ahead of the
registers' tree for the partitions' insertion delay. The gated branches of
the staging entries then got delay chains of their own and ended up to
175 ps after the ungated registers::

    tree slow: WNS -60.3 ps, TNS -2575.5 ps, hold -117.5 ps, clock slew 104.3 ps at u_bank_6/clk
    repaired slow: WNS 21.3 ps, TNS 0.0 ps, hold -88.0 ps
    repaired fast: WNS 277.8 ps, TNS 0.0 ps, hold -58.9 ps

Hold repair gave up (RSZ-0064) with 88 ps left at SS, and the top's
registers were clocked 595 to 674 ps after the port.

Partition pins taken off the tree
---------------------------------

The partition pins were disconnected before the tree was built, as the
partition does with its SRAMs, and hung on the tree afterwards. The
registers' tree alone then spans 421.9 to 493.6 ps at SS (mean 455.2 ps
over 11,169 registers). The partitions' views give 211.7 ps of insertion
delay at SS, so their pins should see the clock at about 243.5 ps.

==========================================  ==============  ===================  ================================
Trial                                       Pin arrival     Worst clock slew     After repair (SS / FF hold)
==========================================  ==============  ===================  ================================
a: each pin from the nearest tree net       266 to 315 ps   147.8 ps             +21.3 ps, hold +8.7 / -13.2 ps
   of similar arrival
c: second tree builder run on a trunk net   --              --                   stopped with CTS-0065
d: trunk from the root's input, own root    304 to 309 ps   104.6 ps (the port)  not finished
   buffer, buffers for halves and columns
e: one wire from the root's input to the    264 to 296 ps   159.4 ps             +21.3 ps, hold +14.7 / +7.8 ps
   four column buffers
==========================================  ==============  ===================  ================================

Trial a hung each pin on tree nets up to 150 um away and loaded them with
the long stubs. Trial e met hold at both corners after repair, but its
single wire along the spine read 337 ps of slew on the global routes and
lost setup there (WNS -182.2 ps at SS). Its global route also showed that
the incremental router stops during repair on this design::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (190, 179) usage=65535 limit=3400

so the route stage now routes the repaired design again from scratch.

Top run 7 (views of bank run 8) took trial d's structure without its
root buffer, with the two half buffers hung straight on the input net of
the registers' root buffer. The long wires to the halves slowed that root
buffer by about 50 ps (95.6 ps for ``clkbuf_0_clk`` at SS), while the
ungated registers' branch, which leaves the same net through its own delay
buffers, kept its timing. Scan neighbours then stood 134 ps apart, and
hold repair stopped short after 5,083 buffers::

    repaired slow: WNS 23.1 ps, TNS 0.0 ps, hold -54.0 ps, clock slew 175.2 ps at partition_clock_half_2/A
    repaired fast: WNS 240.5 ps, TNS 0.0 ps, hold -44.5 ps, clock slew 169.0 ps at partition_clock_half_2/A

Run 7 was stopped at global routing. Trial g, on run 7's placement, gave the trunk a root buffer
of its own, fed one buffer ahead of the registers' root, so that the
registers' tree sees one short extra load::

    u_bank_0/clk: clock arrival 237.5 ps, target 244.0 ps
    u_bank_2/clk: clock arrival 304.9 ps, target 244.0 ps
    repaired slow: WNS 22.3 ps, TNS 0.0 ps, hold 7.2 ps, clock slew 171.7 ps at partition_clock_half_2/A
    repaired fast: WNS 246.0 ps, TNS 0.0 ps, hold -2.0 ps, clock slew 162.8 ps at partition_clock_half_2/A

Repair inserted 11,080 hold buffers, most of them on shift paths between
gated and ungated registers, which the tree leaves 88 ps apart (420.8 to
508.8 ps at SS). The remaining slew lay on the long wire from the root
buffer, placed at the tap in the west, to the east half. The stage now
places the root buffer midway between the two half buffers.
