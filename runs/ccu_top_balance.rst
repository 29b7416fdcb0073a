Top run 9: branch balance and scan order by clock leaf
======================================================

Top run 8 reached global routing with 10,648 hold buffers in 51,522 cells,
and its first detailed-route pass left 21,210 violations in a spine filled
from end to end. Top run 9 starts from the same placed database (top run 8's
``5_place.odb``, views of bank run 9) and changes only the clock tree stage
(``flow/ccu_top/cts.tcl``). Each trial below was run from that database at
3 threads, in a folder of its own.

Where the hold buffers were
---------------------------

The hold buffers of top run 8 were counted by the pin that each chain of
them feeds. 7,603 of the sinks were scan inputs (``SI``), 183 were data
inputs and the rest were other hold buffers and gates. Every shift path
between two leaves of the tree met the FF corner with too little margin.
One of them, read from top run 8's clock tree database::

    282.2 ^ clkbuf_leaf_87_clk_regs/Y (BUFx8_ASAP7_75t_L)
    320.3 v u_spine_0.beat_out_data[110]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    305.3 ^ clkbuf_4_4_0_u_collector.collector_clk/Y (BUFx12_ASAP7_75t_L)   (capture)
    -10.1   clock reconvergence pessimism
      9.6   slack (MET, before repair margin)

The two registers' clocks part at the tree's root, so the 5% OCV derate
falls on about 300 ps of clock path on each side. The register branches
themselves spread from 462 to 545 ps at SS: the tree builder keeps the
registers below one clock gate within a few picoseconds of each other, but
places the gated branches coarsely.

Trials
------

==============================  =========  ==============  ==========  ===================  ============  ========
Trial                           Branches   Hold endpoints  Hold        Setup / hold after   Clock slew    Cells
                                (SS, ps)   before repair   buffers     repair (ps)          at SS (ps)
==============================  =========  ==============  ==========  ===================  ============  ========
top run 8                       462-545    8,238           10,648      +20.9 / +7.8         133.3         51,522
a: branches balanced            538-574    10,486          not run     --                   --            --
b: a, chains by clock leaf      538-574    3,288           2,767       +20.6 / +7.8         105.6         43,858
c: b, port buffer at the pin    543-567    4,555           not run     --                   198.9         --
d: c, clock wires split at      562-591    2,498           2,638       +20.7 / +7.8         58.0          43,686
   50 um
e: d, leaf order only within    562-591    5,960           7,181       +20.7 / +7.8         58.0          48,230
   windows of 32 flip-flops
==============================  =========  ==============  ==========  ===================  ============  ========

Setup is at SS and hold at FF, after the stage's repair with margins of
20 ps and 8 ps.

Trial a delays each branch, the registers below one clock gate or the
ungated registers below the highest buffer that feeds no clock gate, by
``BUFx4`` stages ahead of its head. The branches then lay within 36 ps,
but hold misses grew from 8,238 to 10,486 endpoints, because every branch
was longer by up to 100 ps and the OCV derate grew with it. Its first
attempt counted the partitions' ``clk`` pins as a branch and was stopped.

Trial b stitches each of the top's chains again once the tree is built. A
chain keeps its flip-flops and its last flip-flop, visits the clock leaves
along its path, and within a leaf takes the nearest flip-flop left each
time. The chains' hops grew from 24.3 mm to 48.1 mm in total, and hold
buffers fell from 10,648 to 2,767.

Trial c moved the clock port's first buffer (``wire5164``, 75 um into the
spine) to the pin, where the port's ``BUFx2`` driver had read 105.6 ps of
slew at its input. The buffer then drove the whole wire to the next tree
buffer and the trunk's tap, and the trunk's first repeater read 198.9 ps
at SS.
Trial d adds ``repair_clock_nets -max_wire_length 50`` after the move, which
split 17 clock wires with 29 buffers. It also measures each branch's own
stage delay in the first round, because a stage added 18 ps ahead of most
heads and up to 35 ps ahead of some, and the branches swung from round to
round::

    clock branches: 91, mean arrivals 507.5 to 569.8 ps
    partition pins: clock arrival 357.3 ps, insertion 219.0 ps; branch target 576.3 ps
    balance round 1: 172 stages changed, branch arrivals 563.0 to 620.2 ps, 172 delay buffers
    balance round 5: 0 stages changed, branch arrivals 562.0 to 590.5 ps, 144 delay buffers
    u_bank_0/clk: clock arrival 357.0 ps, target 357.3 ps
    repaired slow: WNS 20.7 ps, TNS 0.0 ps, hold 19.9 ps, clock slew 58.0 ps at clkbuf_4_0_0_u_column_2.beat_clk/A
    repaired fast: WNS 271.1 ps, TNS 0.0 ps, hold 7.8 ps, clock slew 44.1 ps at clkbuf_leaf_32_clk_regs/A

The trunk now reaches all eight partition pins within 2 ps of their
target, since the branch target is set late enough for it.

Global route
------------

Trials b, d and e were routed globally by the route stage of the flow
(``flow/ccu_top/route.tcl``, M2 to M7 at an adjustment of 0.3, repair, a
second global route), as top run 8 was:

=========  ==============  ===========================  ===========================  ===================
Run        Wire length     Before repair, SS / FF (ps)  After repair, SS / FF (ps)   Clock slew at SS
                           setup, hold                  setup, hold                  after repair (ps)
=========  ==============  ===========================  ===========================  ===================
top run 8  502.6 mm        -231.2, hold -42.6 at FF     -38.5, hold -37.0 at FF      163.0
trial b    598.0 mm        -256.5, FF setup -27.2       not finished                 --
trial d    596.7 mm        -388.2, FF setup -16.1       -309.6, hold -15.7 at FF     98.5
trial e    572.0 mm        -25.2, hold -15.2 at FF      -29.8, hold -6.8 at FF       81.5
=========  ==============  ===========================  ===========================  ===================

Wire lengths are the first global route's. Trial d stopped at the stage's
floor of -50 ps. Its worst path runs from ``u_bank_4/rsp_valid`` through a
placement buffer whose 28 fF net cost 545.8 ps at SS, a wire that the router
had detoured::

    397.1 ^ u_bank_4/clk (ccu_bank)
    742.9 v u_bank_4/rsp_valid (ccu_bank)                 59.0 fF, slew 233.3
   1288.7 v place4657/Y (BUFx2_ASAP7_75t_L)               28.0 fF, slew 156.1

Whole chains ordered by leaf join the outputs of flip-flops that lie far
apart, because the gated branches of the staging entries and queues are
interleaved along the spine, so each output net reaches across the spine
and the router detoured around the extra wiring (94 mm more than top run
8). Trial e keeps the order by location and groups the leaves only within
windows of 32 flip-flops. Its hops grew from 24.3 to 38.7 mm, hold buffers
fell from 10,648 to 7,181, and it met every figure of top run 8 or better
after repair on the global routes. Trial e is the flow's clock tree stage
from here on. Top run 8's global routes were detail-routed meanwhile,
since trial e's came too late for this pass.

Left open
---------

Trial e was not detail-routed. The branches still spread over 28.5 ps,
because the last stage of a branch can be worth 35 ps. The trunk's repeaters put the partitions'
target 22 ps later than the latest unbalanced branch, so every branch was
delayed by at least that much. Slews are the flow's estimates on the placed
database. They were not read on the global routes at this stage.
