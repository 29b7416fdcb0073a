Static IR drop of both rails on top run 9 and bank run 12
=========================================================

The specification allows a static drop of 3% per rail at 1.25 times the
peak load. The drops of the top and of a partition add, so each rail is
given here as the top's drop plus the partition's, and that sum is scaled
by 1.25 against the limit. Static drop is linear in load, so the scaling
is exact for a fixed distribution of the load. All figures come from top
run 9 with the partition of bank run 12, which has the content and the
sign-off figures of bank run 11. The final figures will be taken from the
run that signs off.

Method
------

The top's drops are those of ``make ir-final-top`` on top run 9's routed
database (``scripts/ir_estimate.tcl``). It feeds each supply net at its
own bumps, each spread over its 16 um pad at 0.63 V or 0 V, and gives M8
and M9 0.4 ohm a square. It loads the nets as follows.

=====================  ==================================================================
Load                   Source in the top's check
=====================  ==================================================================
each partition         logic power from the partition's sign-off ``power`` check on the
                       bench's workload run, plus four SRAMs at 3.0 mW (13.09 mW)
banks 0 to 3,          logic counted twice, because they take twice the updates
four-bank peak         (14.19 mW each)
banks 4 to 7,          no load
four-bank peak
top's own cells        timer power at a stated global activity of 0.1, with parasitics
                       estimated from placement
=====================  ==================================================================

The workload run (``test=workload,seed=1``) of the top's bench brings up
all eight banks and sends one event a cycle, uniform over all connections,
with no connection repeated, which is the specification's peak load. Only
the partitions' logic takes its activity from that run. The top's own
cells take the stated activity of 0.1, which gives them more power than
the workload does (see the comparison below). The check's log gives the
total load on each net.

==========  ========  ==============
Mode        Net       Load (mW)
==========  ========  ==============
eight-bank  VDD       78.2
eight-bank  VDD_SW    52.4
eight-bank  VSS       131
four-bank   VDD       82.5
four-bank   VSS       82.5
==========  ========  ==============

The partition's drops are those of sign-off's ``ir`` check of bank run 12,
with ideal supplies at its 16 M6 pin shapes of each net. Its load is the
partition's sign-off power on the same workload run at SS, 13.12 mW, of
which 12.02 mW is the four SRAMs (the Liberty power of
``fakeram_256x64`` on the workload, 2.42 mW each, plus the 0.58 mW each
that the partition's sign-off configuration adds so that every SRAM
counts 3 mW).

Two figures of the partition are derived rather than analysed. The
partition has one supply pin, ``VDD``, and the north partitions are the
same view on ``VDD_SW``, so ``VDD_SW`` takes the partition's ``VDD``
drop. Sign-off analyses the partition only at its workload load. At the
four-bank peak its SRAMs stay at 3 mW and its logic takes twice the
updates. The drop at every node is a sum of currents times non-negative
transfer resistances, and no current more than doubles, so the four-bank
drop is at most twice the eight-bank drop. The table takes that bound.

Results
-------

``make ir-maps IR_TOP_LABEL="ccu_top, top run 9" IR_BANK_LABEL="ccu_bank,
bank run 12"`` ran at commit 8f79ac3 on copies of top run 9's
``build/checks/ir_final`` and bank run 12's ``build/signoff/ccu_bank/ir``
and ``report.json``. It wrote ``build/checks/ir_maps/summary.txt``::

    partition load: 13.12 mW (12.02 mW SRAMs, 1.10 mW logic), 13.12 mW on the run test=workload,seed=1, mode functional, corner SS
    case        rail     top_mv  top_pct  part_mv  part_pct  sum_pct x1.25_pct  limit  result  top worst node
    eight_bank  VDD        9.50    1.508    0.848     0.135    1.643     2.054    3.0  pass    u_bank_0
    eight_bank  VDD_SW     8.10    1.285    0.848     0.135    1.420     1.775    3.0  pass    u_bank_4
    eight_bank  VSS        6.90    1.096    1.012     0.161    1.257     1.571    3.0  pass    u_bank_6
    four_bank   VDD       10.24    1.625    1.696     0.269    1.895     2.368    3.0  pass    u_bank_0
    four_bank   VSS        7.06    1.121    2.024     0.321    1.442     1.803    3.0  pass    u_bank_2
    IR RAILS PASS

=============  ========  ==========  ===============  =========  ================  ========  ======
Mode           Rail      Top (%)     Partition (%)    Sum (%)    Sum x 1.25 (%)    Limit     Result
=============  ========  ==========  ===============  =========  ================  ========  ======
eight-bank     VDD       1.508       0.135            1.643      2.054             3%        pass
eight-bank     VDD_SW    1.285       0.135            1.420      1.775             3%        pass
eight-bank     VSS       1.096       0.161            1.257      1.571             3%        pass
four-bank      VDD       1.625       0.269 (bound)    1.895      2.368             3%        pass
four-bank      VSS       1.121       0.321 (bound)    1.442      1.803             3%        pass
=============  ========  ==========  ===============  =========  ================  ========  ======

Every rail holds the limit. The tightest case is ``VDD`` at the four-bank
peak, 0.63 percentage points inside it. The worst node of the top is a
partition's supply node in every case, ``u_bank_0`` (the westmost south
partition) for ``VDD``, ``u_bank_4`` for ``VDD_SW``, and ``u_bank_6`` and
``u_bank_2`` for ``VSS``. Inside the partition, the worst nodes are SRAM
clock buffers on the row above their macros, as sign-off reports::

    drop/VDD  0.1346 % (at most 0.3), 0.848 mV at u_sram_0_u_macro_clock_buffer (15.444, 45.09)
    drop/VSS  0.16063 % (at most 0.3), 1.01 mV at u_sram_2_u_macro_clock_buffer (65.124, 45.36)

Dunmore-CCU plan, Static IR drop, shares the limit as 2.1% for the top and
0.3% for a partition at the peak load. The top stays within its share in
every case. The four-bank bound on the partition's ``VSS`` drop, 0.321%,
is over the partition's share, while the sum stays inside the limit.

The maps below were drawn by ``scripts/ir_maps.py`` from the voltage files
of the same runs. Each colours every node by its drop, marks the worst node
with a cross, and draws the extent of the nodes as the outline. The top's
voltage files hold one supply node for each partition (the discs) and the
pins of the spine's cells.

.. image:: ccu_top_ir_eight_bank_VDD_9.png

.. image:: ccu_top_ir_four_bank_VDD_9.png

.. image:: ccu_top_ir_eight_bank_VDD_SW_9.png

.. image:: ccu_top_ir_eight_bank_VSS_9.png

.. image:: ccu_top_ir_four_bank_VSS_9.png

.. image:: ccu_bank_ir_VDD_12.png

.. image:: ccu_bank_ir_VSS_12.png

Sign-off's own check of the top
-------------------------------

Sign-off's ``ir`` check of top run 9 passed (3 of 3 items). It analyses the
eight-bank mode only, with the top's cells at the workload's activity, each
partition at 13.11 mW, and each bump fed at six points on its two M9
straps. Its drops are 0.08 to 0.23 mV higher than the project's check,
although its loads are lower.

==========  ==================  =================  =====================  =====================
Net         Project (mV)        Sign-off (mV)      Project load (mW)      Sign-off load (mW)
==========  ==================  =================  =====================  =====================
VDD         9.50                9.58               78.2                   61.2
VDD_SW      8.10                8.33               52.4                   52.5
VSS         6.90                7.06               131                    114
==========  ==================  =================  =====================  =====================

The worst nodes are the partitions' supply nodes in both analyses, and
sign-off reads more on less load, which points to the feed model rather
than the spine's load as the cause of the difference. With
sign-off's drops the sums at 1.25 times the peak are 2.069% (``VDD``),
1.821% (``VDD_SW``) and 1.602% (``VSS``). The four-bank figures rest on
the project's check alone.

The top's cells at the workload's power
---------------------------------------

The top's own cells now take sign-off's power of the routed top on the
workload run, one figure a cell, from the table that sign-off's ``power``
check writes (``power/instances.tsv`` in the top's sign-off folder). The
Makefile passes that table as ``TOP_SIGNOFF_POWER``, the check stops on a
line that names no cell of the database and on a cell of the database
that the table leaves out, and ``make signoff`` runs the IR checks after
the top's sign-off run for that reason. Sign-off computes that power at
SS with the routed parasitics and the activity of the workload run
(``test=workload,seed=1``), which the activity of the eight-bank peak
matches. The four-bank case keeps the same figures for the top's cells.

Both loadings were run on top run 12's routed database (without its ECO)
with bank run 12's sign-off power, at the commit that brought the change.
The stated activity loaded the top's cells with 27.3 mW (the analysis
reported 79.7 mW on ``VDD`` at the eight-bank peak, against 52.4 mW for
the four south partitions), the workload with 9.39 mW over 164,663
cells. The workload's drops are nevertheless up to 0.16 mV higher. Its
power is spread differently over the spine, and the cause was not traced
further.

==========  ========  ========================  =====================
Mode        Net       Activity 0.1 (mV)         Workload power (mV)
==========  ========  ========================  =====================
eight-bank  VDD       7.76                      7.92
eight-bank  VDD_SW    8.00                      8.00
eight-bank  VSS       6.95                      7.03
four-bank   VDD       8.38                      8.54
four-bank   VSS       7.46                      7.54
==========  ========  ========================  =====================

``make ir-final-top-bad`` saw the check fail on a power table whose first
cell was renamed (``tests/cases/ccu_top_power_unknown_cell.sed``)::

    Error: ir_estimate.tcl, 83 line not matched to the database: u_front.no_such_cell  INVx1_ASAP7_75t_R ...

Estimates and what was not run
------------------------------

Every figure here is an estimate. The SRAMs' 3 mW is a stated figure, not
one from a characterized view: ``fakeram_256x64`` has a typical-only
Liberty view, and its power is topped up to 3 mW by the partition's
sign-off configuration. The SRAMs carry 12.02 of the partition's 13.12 mW
and most of every net's load. The top's own cells run at a stated
activity of 0.1, and the partition's four-bank drop is a bound.

Sign-off's power is the average over the whole workload run (10.80 us),
which includes bring-up, the partitions' initialization and the drain
besides the 7.06 us measured at one event a cycle. The partition's logic
power at the peak can therefore be higher than its 1.10 mW. If all of its
logic energy fell in the measured window, it would be 1.68 mW, the
partition would draw 13.70 mW at the eight-bank peak (4.4% more) and
15.37 mW at the four-bank peak (8.3% more). No eight-bank drop above would
then grow by more than 4.4%, and no four-bank drop by more than 8.3%.
``VDD`` at the four-bank peak would read at most 2.55% at 1.25 times the
peak.

Top run 9 was built on the partition views of bank run 9, while the
partition's drops are those of bank run 12. Bank run 9 read 0.270% on
``VDD`` and 0.272% on ``VSS``. With those drops the sums at 1.25 times the
peak are 2.223%, 1.944%, 1.710%, 2.706% and 2.081% in the order of the
table, all within the limit. The top's check counts each partition at
13.09 mW (logic 1.09 mW from the partition's sign-off power and the SRAMs
at exactly 3.0 mW), sign-off's top check at 13.11 mW, and bank run 12's
sign-off reads 13.12 mW. The difference is under 0.03 mW a partition.

The bump map that fed the top's check is top run 9's, with the first bump
row at y = 40.51 um. ``flow/ccu_top/bumps.csv`` now holds the map of the
taller outline for the next top run, so a rerun of ``make ir-final-top``
on top run 9's database would feed it at places that are not its bumps.

No flow stage and no IR analysis was run for this record. ``make
ir-final-top`` and both sign-off ``ir`` checks had run before, and their
output files were read. The partition's drop at the four-bank peak was
not analysed.

``make ir-maps-bad`` saw the target fail once on each of two bad inputs in
``tests/cases/``: a node of the eight-bank ``VDD`` file set to 0.58 V
(``ccu_top_ir_low_node.sed``), and a line of the same file with its
voltage cut off (``ccu_top_ir_cut_line.sed``)::

    eight_bank  VDD       50.00    7.937    0.848     0.135    8.071    10.089    3.0  fail    FILLER_130_7980
    IR RAILS FAIL: over 3.0% on eight_bank VDD
    IR RAILS FAIL: build/checks/ir_maps_bad/cut_line/top/ir_eight_bank_VDD.csv: line 3 does not parse: FILLER_130_7966,VDD,M1,430.5420,124.4700
