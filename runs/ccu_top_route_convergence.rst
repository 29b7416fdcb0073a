Top run 10: routing convergence, pins, clock slew and the ECO stage
====================================================================

Top run 10 is the first top built on the views of the current partition
(bank run 12, whose final database is byte for byte that of the signed-off
bank run 11) and on the RTL with the replicated hit select (review table
R22). It also carries the fixes below for the causes that top run 9 showed.

Where the router's violations sat
---------------------------------

The detailed router of top run 9 left 22,950 violations after its first
pass and 3,007 after its third, when the stage stopped::

    [INFO DRT-0199]   Number of violations = 22950.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Recheck             14   3596      0   2638      0    978      0    249
    Short                0   1865    100    490     20    566     38    186
    eolKeepOut           0   5172      0    711      0    815      0    100

``make route-map-top`` reads the router's report and the routed
database and counts each marker by layer, type and the cell under it. For
the 3,007 markers left in top run 9:

=========================  ==========  ===========  ===================
Master under the marker    Markers     Cells        Markers a 100 cells
=========================  ==========  ===========  ===================
``SDFHx1`` (scan flop)     1,018       11,257       9.0
no cell (between cells)    740         --           --
``OA211x2``                337         3,888        8.7
``OAI22x1``                195         1,852        10.5
``OA22x2``                 117         1,181        9.9
``BUFx12``                 105         1,522        6.9
``AO221x1`` (SLVT)         80          145          55.2
``BUFx2``                  57          7,597        0.8
=========================  ==========  ===========  ===================

.. image:: ccu_top_route_violations_9.png

The markers cover the whole spine, denser at the staging buffer (x = 50
to 200 um) and at the collector, and sit on M2 and M3 at the pins of the
larger cells. Small cells (buffers, inverters) carry almost none. The
spine's rows held 7,869 um2 of cells in about 14,700 um2, 53%, against
about 37% in the partition, which routes clean in five passes. The cause is
pin access in a dense spine, not one region or one master, so the fixes are
spread over the floorplan and the legalizer:

* The spine is sized for 32% of the cell area after the scan swap instead
  of 45%, 50.76 um instead of 36.45 um. The outline becomes 431.892 by
  228.420 um (98,653 um2), inside the goal of 100,000 um2.
* Every cell is legalized with one free site on each side.
* The global router keeps half of M2's and 40% of M3's tracks for pin
  access (0.3 on every layer before).
* The detailed router runs to its own end, with no pass cap.

The placer diverged (GPL-0305) in the scan stage's rough placement on the
taller outline, with bins of 0.84 by 0.45 um that it chose itself. Both
placements now use a grid of 256 by 256 bins.

Port pins beside the straps
---------------------------

In top run 9 the M6 port pins at the west and east edges lay within the
spacing of M6 strap ends, and the route stage cut the straps back. The
pin script now reads the supply shapes on M4 and M6 that reach the die
edge, closes each strap's height plus twice the layer's spacing and one
pitch to pins, and fails if any pin lies within a supply shape's spacing.
Top run 10 placed its pins clear of 36 strap bands::

    port pins: 36 strap bands excluded at the edges, none within a supply shape's spacing

``make pins-top-bad`` moves one pin onto a strap end and sees the check
fail.

Clock tree
----------

The clock tree stage now sizes every clock buffer or gate whose loads see
more than 45 ps at SS on the placement estimate, ahead of the branch
balancing, since top run 9's tree read 58.0 ps here and 67.9 ps once
routed and extracted. In top run 10, 15 drivers were sized in each of two
rounds, and 15 reached ``BUFx24`` while their loads still saw more than
45 ps, because those slews come from wire, not from the driver. The
balanced and repaired tree read::

    repaired slow: WNS 22.6 ps, TNS 0.0 ps, hold 17.9 ps, clock slew 47.4 ps at clkbuf_leaf_66_clk_regs/A (16696 pins)
    repaired fast: WNS 266.4 ps, TNS 0.0 ps, hold 7.8 ps, clock slew 40.8 ps at clkbuf_leaf_66_clk_regs/A (16696 pins)

On the global routes the slew read 64.3 ps at SS (81.5 ps in top run 9).
The routed figure is not yet known, since the route did not end in this
pass.

Global and detailed route of top run 10
----------------------------------------

After repair on the global routes, setup at SS was +1.2 ps and hold at FF
-14.0 ps, with 400 hold buffers. The detailed router then ran with no pass
cap on 12 threads:

==========  ===================  ===================  ============
Pass        Top run 9            Top run 10           Run 10 time
==========  ===================  ===================  ============
0           22,950               17,828               33 min 50 s
1           3,903                2,539                40 min 46 s
2           3,007 (stopped)      1,830                32 min 06 s
3                                374                  19 min 23 s
4                                328                  3 min 38 s
5                                322                  about 4 min
==========  ===================  ===================  ============

The first pass fell by 22%, to about 0.30 violations a cell, near the
partition's 0.25 (2,939 for about 12,000 cells in bank run 11), but not
to a fraction of top run 9's. The third pass left 1,830 violations in two
classes:

.. image:: ccu_top_route_violations_10.png

* 417 lie in bands along the two pin edges of the spine, 260 of them
  against a supply shape: M5 spacing (140) and shorts (85), V4 cut
  spacing, and M4 and M6 spacing. The M5 straps of the top ran up to the
  partition edge, beside the partitions' M5 signal pins, and the rows
  came within 0.54 um of it, so a wire into a pin that faced a strap end
  had no room to turn.
* 1,413 lie inside the spine at pin access on M2 and M3 (end-of-line
  keep-outs and rechecks), under scan flip-flops (651, 5.8 a 100 cells)
  and a few complex masters, ``AO221x1`` worst at 47 a 100 cells.

The router cleared the second class in its fourth and fifth passes. The
328 violations left after the fifth pass all lie along the two pin edges
(258 on M5, 35 on M4, 19 on M6, 15 on M3), every one within 2 um of a
partition edge and 258 of them against a supply shape, and the next pass
left 322. The route then stood still on violations that it cannot clear,
and it was stopped in its seventh pass:

.. image:: ccu_top_route_violations_10_pass4.png

Fixes for the next top run
--------------------------

Each is committed and takes effect in top run 11. The first answers the
violations that the router could not clear, and the other two the pin
access that cost it four passes:

* The rows keep 1.62 um from the partitions (0.54 um before), and the M5
  and M6 straps end 0.1 um beyond the outer rows' rails, which they still
  feed. The band between those rails and each pin edge is left to signal
  wires.
* Scan flip-flops get two free sites on each side in legalization.
* ``AO221x1`` is kept out of synthesis and repair.

Top run 11
----------

Top run 11 is the flow with those fixes, on bank run 12's views. Its
outline is 431.892 by 230.580 um (99,585 um2), with a spine of 196 rows
and five bump rows. The port pins again kept clear of 36 strap bands. The
placement stage first stopped on the pin constraints (ODB-0239), because
it took the spine's edges from the rows, which now stand 1.62 um inside
the partitions, so every pin got a second region. It now takes them from
the partitions, as the floorplan does.

=============================================  ==============  ==============
Figure                                         Top run 10      Top run 11
=============================================  ==============  ==============
setup at SS after placement (ideal clocks)     +23.9 ps        -156.8 ps
global route demand at placement, M2 to M7     818,027         955,850
cells after the clock tree                     50,091          49,200
hold buffers at the tree                       8,749           7,996
clock slew at SS after the tree (estimate)     47.4 ps         64.6 ps
setup at SS after global route repair          +1.2 ps         +10.7 ps
hold at FF after global route repair           -14.0 ps        -8.4 ps
clock slew at SS on the global routes          64.3 ps         73.7 ps
=============================================  ==============  ==============

Setup after placement fell by 180 ps, and the routing demand rose by 17%,
because the padded scan flip-flops spread the register files and
``AO221x1`` gave way to longer logic. Repair at the tree and on the global
routes recovered setup. The worst clock slew after the tree was at the
input of the partitions' trunk root, driven by the ``BUFx4f`` that
placement repair had put on the clock port's net, which the sizing steps
did not know. They now step through every buffer drive and flavour, which
changes the clock tree stage, so top run 11's tree and global route are
built again in the next pass.

Its detailed route was tried for its first pass only, on 14 threads, from
the global route above::

    [INFO DRT-0199]   Number of violations = 17293.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Short                0   1153     43    303      9    553     38    107     35    228
    eolKeepOut           0   4026      0    427      0    722      0     87      0      6

The first pass took 26 min 38 s and left 17,293 violations, about as
many as top run 10's 17,828, since most are pin access that later passes
clear. Along the partitions' pin edges it left 110, 2 of them against a
supply shape, where top run 10 still had 425 (268 against a supply shape)
after its second pass. M5 shorts fell from 284 to 107 and M6 shorts from
517 to 228. The band at the pin edges therefore removes the class of
violations that the router could not clear. The whole route of top run 11
is the next step.

Whole route of top run 11
-------------------------

The clock tree and global route of top run 11 were built again with the
wider sizing steps (setup +20.0 ps at SS and hold +7.1 ps at FF after the
tree, +5.5 ps and -16.7 ps after repair on the global routes), and the
detailed route then ran to the router's own end on 12 threads. For the
first two passes a clock tree trial on two threads shared the machine.

==========  ===================  ===================  ============
Pass        Top run 10           Top run 11           Run 11 time
==========  ===================  ===================  ============
0           17,828               16,628               32 min 52 s
1           2,539                2,156                52 min 12 s
2           1,830                1,222                25 min 45 s
3           374                  15                   13 min 10 s
4           328                  2                    4 min 52 s
5           322                  2                    under 1 s
6           stopped              0                    2 min 49 s
==========  ===================  ===================  ============

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 22:42:59, elapsed time = 02:11:46, memory = 17148.54 (MB), peak = 21324.09 (MB)

The whole detailed route took 2 h 12 min and ended with no violation. After
the second pass the markers were spread over the spine, none in the band
at the pin edges, and the third pass cleared all but 15, of which 5 were
clock wires beside a rail and 4 an end-of-line keep-out between two
signal nets:

.. image:: ccu_top_route_violations_11_pass1.png

ECO stage on top run 11
-----------------------

On the extracted routed layout of top run 11 the ECO stage read::

    eco_routed slow: WNS 18.5 ps, TNS 0.0 ps, hold -10.3 ps, clock slew 76.4 ps at clkbuf_leaf_61_clk_regs/A (16521 pins)
    eco_routed fast: WNS 286.9 ps, TNS 0.0 ps, hold -21.9 ps, clock slew 75.0 ps at clkbuf_leaf_61_clk_regs/A (16521 pins)
    eco_routed typical: hold -17.9 ps

Hold was missed at every corner, although repair on the global routes had
left -16.7 ps at FF: that repair runs before the last global route, and
the new routes moved hold again. The clock slew came from the overloaded
``BUFx24`` net described in the record of the clock slew. The stage split
the two drivers at their largest size, sized three clock drivers, mended
33 slew misses, inserted 617 hold buffers for 531 endpoints and found no
setup miss. Its first run stopped in legalization (DPL-0033) on the two
split drivers, which kept their master and were locked at their new
places; the stage now locks a cell only if its master and place are both
unchanged. Its second run marked 631 new or changed cells and 1,243 nets
for routing again, and its detailed route ran for about 45 minutes on 12
threads, reported broken connectivity on about 3,500 nets, most of them
untouched (``Error: checkConnectivity break, net _00000_``), and ended in
a segmentation fault. No ECO result exists for top run 11.

The finish stage and GDS were then run on the routed database as it
stood, by copying ``7_route.odb`` to ``7_2_eco.odb`` by hand and running
``make gds-top -o eco-top``. Its own report on the extracted layout::

    final slow: WNS 18.5 ps, TNS 0.0 ps, hold -10.3 ps, clock slew 76.4 ps at clkbuf_leaf_61_clk_regs/A (16521 pins)
    final fast: WNS 295.8 ps, TNS 0.0 ps, hold -22.4 ps, clock slew 68.7 ps at clkbuf_leaf_61_clk_regs/A (16521 pins)

The sign-off run on that GDS is recorded in the top's sign-off record.

Open items
----------

* The ECO stage at the top has not completed on any run. A routed top
  that adds hundreds of cells broke the router's incremental mode here.
  A trial on the clock tree trial's database repaired hold a second time
  after the last global route, with a margin of 10 ps, and routed again:
  hold at FF went from -4.8 ps to -3.7 ps and at SS from -8.3 ps to
  +18.1 ps, setup from -1.1 ps to +0.8 ps, and the clock slew from 58.8 ps
  to 61.5 ps. The gain at FF was too small to adopt, and the change was
  not committed.
* The clock tree built to 45 ps with the fixed sizing (record of the
  clock slew) has not been routed.
