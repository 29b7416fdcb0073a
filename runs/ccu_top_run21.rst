Top run 21: three faults of the register ring and the north row, mended and laid out again
==========================================================================================

Three faults of ``ccu_top`` were found with inputs that the specification
allows (review table rows R23 to R25):

- A ``CLEAR`` for a north bank that can return no credit (clamps on, or
  released under the clamps) waited for ever, and with it every later ring
  frame. A clear is now discarded at its access when its bank has returned
  no credit since its reset or sits behind the clamps.
- A ``CONTROL`` write that holds the north row in reset took effect in
  dispatch two edges after the access edge, so entries that left staging at
  x+1 and x+2 were lost. ``bank_rst_n`` and the dispatch credit counts now
  take the new bit 2 in the access cycle.
- ``rst_n`` cleared the synchronizer into ``ring_clk`` at once, and the ring
  node sampled it in several flip-flops, which could leave the request high
  for ever. One plain ``ring_clk`` flip-flop follows the synchronizer, and
  the node withdraws its request in every state while the core is in
  reset.

The partition's RTL did not change. The build folder was empty on a new
machine, so the whole slice was built again by ``make signoff`` at commit
d412274 with the tests still being written (the partition's first sign-off
run in that call read the testbench while it was edited and was repeated).

Stage times
-----------

=========================================  ===========
Stage (``make signoff``, 4 threads, route  Wall time
on 14)
=========================================  ===========
partition, RTL to GDS                      20 min
top views, synthesis to placement          11 min
top clock tree                             15 min
top global route and repair                23 min
top detailed route and ECO                 65 min
top finish and GDS                         2 min
top sign-off run                           27 min
=========================================  ===========

The detailed route ended with no violation. The ECO's first extraction
missed no setup, and 25 swaps to slower threshold voltages cleared every
hold miss, so no round of buffers and routing followed::

    vt swap: 25 cells slowed for hold, 0 endpoints still missing hold
    eco_1_swap slow: WNS 5.1 ps, TNS 0.0 ps, hold 17.0 ps
    eco_1_swap fast: WNS 277.1 ps, TNS 0.0 ps, hold 2.0 ps
    eco: ended after 0 rounds of repair

First sign-off
--------------

Sign-off passed 29 checks and failed ``record``, whose figures in
``signoff.csv`` were top run 16's::

    FAIL  record       19 of 21 items passed, 0 s
            fail excepted_endpoints: 6420, recorded as 4164 (within 0.02)
            fail wire_length_um: 5.5108e+05, recorded as 6.2423e+05 (within 1.25e+04)

The excepted endpoints grew because the ring's held address and data now
reach dispatch's credit counts, and through them the staging order and
the ingress registers, under the set_max_delay between the clocks. Every
own check passed except flat timing, which missed setup at SS::

    flat_timing mode=eight_bank corner=SS group=overall setup_ps=-16.9
      setup_end=u_front.u_ingress.skid_event[47]$_DFFE_PP_/D result=fail
    flat_timing mode=four_bank corner=SS group=overall setup_ps=-22.7
      setup_end=u_front.u_ingress.skid_event[47]$_DFFE_PP_/D result=fail

The path starts at ``s_axis_tdata[2]``. At the top it had 14.6 ps, with its
input delay counted from a clock arrival of 631.7 ps. The flat check reads
the same constraints, but the mean clock arrival that the input delay
counts from then takes in every register of the partitions too, and lies
at 663.3 ps. The 31.6 ps between the two is the miss.

Ingress ECO
-----------

The ECO stage ``ports-top`` (``flow/ccu_top/ports.tcl``) after the route
stage swaps the cells on the paths from the ingress ports to faster
threshold voltages until each endpoint has 40 ps at the top, while each
swapped cell keeps 2 ps of hold through it. It swapped 18 cells, among
them ``_48757_`` (OR3, R to L), ``place3681`` (BUFx5, L to SL) and
``_48747_`` (OR3, R to SL). A first version of the stage only raised the
worst path through each register input, which came from another source,
and left nine endpoints short. Every wire was kept, and the finish stage
extracted the layout again.

=====================================  =============  =============
Figure (SS unless named)               Before         After
=====================================  =============  =============
worst ingress path at the top          14.6 ps        49.9 ps
top setup, fresh session               5.1 ps         28.4 ps
hold at FF, ingress registers          2.05 ps        2.05 ps
flat timing setup, eight_bank          -16.9 ps       +18.3 ps
flat timing setup, four_bank           -22.7 ps       FLAT_FOUR
=====================================  =============  =============

Final sign-off
--------------

``make signoff`` at commit 0c04cd1 reused the stages above, ran the new
stage, the finish and GDS, and ran every check again. The partition gave
SIGNOFF PASS (29 checks), and every own check passed, flat timing
included. The top passed 29 checks and failed ``record`` on the same two
figures, which ``signoff run --record --only exceptions,routing`` then
wrote to ``signoff.csv`` (commit 730d89c). The top's whole sign-off run
that followed, on the same build, gave SIGNOFF PASS (30 checks)::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ccu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

========================================  ===================================
Figure                                    Top run 21
========================================  ===================================
setup at SS, both functional modes        +28.4 ps
hold at SS, TT and FF                     +17.0, +12.8, +2.6 ps
flat timing, setup at SS, hold at FF      +12.6 ps (``four_bank``), +0.8 ps
worst slew, SS                            290.6 ps
port skew, ``clk`` at SS                  30.7 ps
clock slew at every tree pin, SS (own)    56.4 ps
IR, top's share, ``VDD_SW`` (sign-off)    1.34%
IR summed at 1.25 times the peak (own)    2.05% (``VDD``, four-bank)
SLVT with the partitions                  18.87%
placed cells                              149,638
========================================  ===================================

Not run on this build: ``signoff run --release`` and the integration views
(``make views``, ``make views-readback``).
