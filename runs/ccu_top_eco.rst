Top: the ECO after detailed routing
===================================

The ECO stage of the top repairs, on the extracted routed layout, what
the repairs on the global routes leave: hold at FF and TT, slew, clock
slew and setup. On top run 11b it made its repairs (617 hold buffers, two
clock nets split, 33 slew nets) and its detailed route then failed::

    eco: 631 new or changed cells, 1243 nets routed again
    [INFO DRT-0181] Start track assignment.
    [INFO DRT-0184] Done with 265379 vertical wires in 16 frboxes and 208931 horizontal wires in 9 frboxes.
    Error: checkConnectivity break, net _00000_
    Error: checkConnectivity break, net _00002_
    ...
    flow/common/stage.sh: line 44: 24516 Segmentation fault      "$@"

Cause
-----

The stage read the routed database in a session of its own. The router
then took every net from the guides, assigned tracks to all of them
(265,379 vertical wires, the whole design) and routed them over the wires
already in the database, and 3,563 nets came out with broken
connectivity, most of them untouched by the ECO.

The same happens on the partition. A trial on bank run 12's routed
database, with 23 hold buffers inserted (46 nets routed again), assigned
tracks to the whole design and reached 121,080 violations 30% into its
first pass, against 1,577 at the end of the first pass of the
partition's own route. It was stopped there.

In the session that routed the design, the router keeps its own record
of the routed nets, and a second ``detailed_route`` starts from the
routes that it made. A trial on bank run 12 did both in one session on
four threads (``build/trial_bank_eco2``): the whole route from the global
routes, extraction, the same repair with a 6 ps margin at FF (23 hold
buffers, 46 nets with their wires removed), and the route again.

==============================  ======================================  ==========
Route                           Violations after each pass              Wall time
==============================  ======================================  ==========
whole route                     2,939, 247, 196, 8, 3, 3, 0              59.7 min
route after the ECO             341, 15, 18, 0                          43.6 min
==============================  ======================================  ==========

The routed partition then read hold +6.0 ps at FF and +23.7 ps at SS
(+0.8 ps and +21.5 ps before), with setup unchanged (+189.8 ps at SS), and
every net routed. The router still sweeps the whole partition in each
pass, so the route after an ECO costs about three quarters of a whole
route however small the change.

A second cause was found on the way. The ECO removed the wires of nets on
new, resized or moved cells only. A net whose pins change while its cells
stay (a register moved to another clock net, a removed buffer) kept its
old wire.

Fix
---

The route stage (``flow/ccu_top/detail.tcl``) saves ``7_route.odb`` after
the route and then sources ``flow/ccu_top/eco.tcl`` in the same session,
which writes ``7_2_eco.odb``. The route stage therefore loads three
corners. The ECO records every net's pins before its repairs and removes
the wires of every net whose pins changed as well as of every net on a
new, resized or moved cell. Setup is repaired only where it is missed.

Two related changes go with it:

- Registers behind clock wire-length repair buffers. In top run 11b
  ``u_front.u_ingress.port_event[64]`` sat 64 um from its leaf buffer,
  behind two buffers that the clock tree stage's wire-length repair had
  put on that leaf net, and was clocked 82 ps after the mean of the 395
  port registers at SS. The ECO moves each register driven by such a
  buffer to the nearest leaf net of its own tree and removes the buffers
  left without loads. Tried on top run 11b's routed database: 8
  registers moved and 5 buffers removed, and the port register's clock
  arrival at SS fell from 671.8 ps to 578.3 ps (the moved nets without
  parasitics).
- Hold on the global routes. The repair there is made 8 ps over the limit
  (5 ps before), since legalizing the hold buffers and routing again cost
  10 ps at FF in top run 11. A margin of 15 ps was tried first. The
  repair was still inserting buffers after 30 minutes, each followed by
  an incremental global route, and was stopped.

Results
-------

Top run 12 is top run 11 built again from its placement with the
changed clock tree stage of ``ccu_top_clock_slew.rst`` (flow at commit
1a155fd, bank run 12's views). The figures are the flow's own, on its
extraction, at SS for setup and at FF, TT and SS for hold.

=======================================  ==========================================
Step                                     Result
=======================================  ==========================================
repair on the global routes              2,790 hold endpoints, 1,550 buffers, hold
                                         +8.0 ps at FF after the repair
global route again from scratch          setup +5.8 ps, hold -13.3 ps at FF
                                         (``u_front.u_ingress.skid_event[97]``)
detailed route                           17,117, 2,421, 1,352, 36, 10, 8, 8, 0
                                         violations, 2 h 52 min on 12 threads
                                         with other jobs beside it
routed and extracted                     setup +14.7 ps; hold -1.9 ps at SS,
                                         -8.7 ps at TT, -11.2 ps at FF; clock
                                         slew 65.2 ps at SS, 61.0 ps at FF
                                         (``clkbuf_leaf_27_clk_regs/A``); 34
                                         slew misses
ECO repairs                              8 registers moved off clock repair
                                         buffers and 5 buffers removed; one
                                         clock driver sized and one split; 3
                                         buffers in 33 slew nets and one cell
                                         resized; 148 hold buffers for 137
                                         endpoints; 154 cells new or changed,
                                         311 nets to route again
ECO detailed route                       first pass at 90% with 468 violations
                                         after 60 minutes at lower priority
                                         beside the sign-off run below, then
                                         stopped
=======================================  ==========================================

The hold repair on the global routes does not survive the global route
from scratch that follows it. The worst path after it runs from
``s_axis_tdata[101]`` into the skid buffer, whose registers are clocked
57 ps after the port budgets' reference register at FF, so it needs delay
that the new routes took away. That route is from scratch because the
incremental router stopped on an edge usage of 65,535 (GRT-0229) in top
run 8.

The ECO's detailed route sweeps the whole top in each pass, as on the
partition, so it would have taken about as long as the route's first two
passes (36 and 54 minutes), and top run 12 has no ECO'd database.

Sign-off of the routed database
-------------------------------

The routed database of top run 12 (``7_route.odb``) was copied by hand to
the ECO's result, taken through the finish stage and GDS (``make gds-top
-o eco-top``) and through a whole ``signoff run`` on eight threads (59
minutes). 26 checks pass. ``make clock-slew`` and ``make flat-timing`` ran
beside it.

=========================  =============================  =============================
Figure                     Top run 11b (no ECO)           Top run 12 (no ECO)
=========================  =============================  =============================
setup at SS                +18.5 ps                       met, +14.7 ps flat
hold at FF                 -13.0 ps, 189 endpoints        -4.0 ps, 9 endpoints
hold at TT                 -5.2 ps, 5 endpoints           -0.7 ps, 1 endpoint
slew pins, SS, TT, FF      56, 23, 31                     69, 40, 63
port skew at SS            81.9 ps (port_event[64])       89.4 ps (port_event[64])
clock slew, SS and TT      76.4 ps, 73.8 ps               65.2 ps, 61.1 ps
signoff ``routing``        pass                           one M4 corner spacing marker
signoff ``drc``, ``lvs``   pass                           pass
standard-cell area         8,021.8 um2                    8,054.4 um2
=========================  =============================  =============================

The corner spacing marker lies between the clock net
``clknet_2_3_0_u_collector.u_queue_0.g_entry[0].entry_clk`` and
``net5440`` at (336.864, 119.124) um. Neither net has a non-default rule
(the database gives 203 nets with one, this clock net not among them).
The clock net's M4 wire ends at a V4 via at (336.828, 119.148) um, and
``net5440`` has a 72 nm M4 jog from 336.897 to 336.969 um on the track
below (y = 119.100 um), so the two line ends face each other across one
track. The M4 rule asks 40 nm between convex corners. Sign-off's check
runs the router's own rule checker on the whole die in tiles, while the
router reported no violation at the end of its last pass, and why the two
differ was not found.

Extraction in the route session
-------------------------------

Bank run 13 rebuilt the partition's route stage from bank run 12's
global route with the partition's ECO moved into the route session. Its
detailed route came out the same as bank run 12's (the DEF written from
``7_route.odb`` is identical), and its ECO found nothing to repair. The
database that the ECO then saved was not the routed one, though. The
ECO had extracted the design in the same session, and extraction orders
every net's wire and drops the router's patches, as the finish stage
already notes. Written out as DEF, ``7_route.odb`` holds 17,280 patch
rectangles and the ECO's result 282, while the SPEF of both is the same.
The top's ECO extracts in the same way before and after its repairs, so
its detailed route started from wires without patches, and its result
would have been written without them.

Both ECO stages now extract a saved database in an OpenROAD session of
their own (``flow/common/extract.tcl``) and read back only the SPEF. The
route session's database is never extracted, and the top writes its
result before extracting it for the report. Run on bank run 13's routed
database, the partition's ECO now saves a database whose DEF is identical
to that of ``7_route.odb``, 17,280 patch rectangles included. The route
stage of bank run 13 was then run again with this change (``make
gds-bank``): its ECO found nothing to repair, and its final DEF, SPEF and
netlist are identical to bank run 12's, so bank run 12's sign-off stands
for it.

Some of the violations that the ECO's detailed route met in its first
pass (341 on the partition trial, 601 on top run 12) may come from the
dropped patches. How many was not measured, and the stage's run time on
the top without them is not yet known. Top
run 13's first attempt at its route stage was stopped 29 minutes into
the first pass to take this fix, and the stage was started again from
its global route.

What was not checked
--------------------

The partition's ECO stage still starts from the saved database. It has
made no change on any bank run, because bank run 12 met hold and the
electrical limits at every corner, so the defect has not been met there
in the flow. It must move into the route session before it is needed.

The own checks other than clock slew and flat timing (scan flush, reset
and clamp simulations, IR drop, level metrics) were not run on top run 12,
and the README keeps top run 11b's figures for them. The far-sink move of
the clock tree stage was tried on top run 12's placement only
(``ccu_top_port_skew.rst``), and no top has been routed with it.
