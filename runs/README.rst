Runs
====

Each row is one run of the flow at SS (0.63 V, 100 C) with 5% OCV and the
functional constraints (``functional`` for the partition, ``eight_bank``
for the top). Placement rows have ideal clocks. Later rows have propagated
clocks, setup at SS and hold at FF, and come from sign-off's ``slack``
check on the extracted layout where a sign-off run was made, or else from
the flow's own report of the stage named. Slack is in ns. Overflow is the
global router's total overflow. Area is the standard-cell area (without
taps and fill) and the die outline. DRC is the detailed router's count,
with the kit's deck in sign-off's ``drc`` check where it ran. The top's
slacks rest on the partition's timing views, so they leave out the paths
inside the partitions (flat timing covers them).

.. image:: ccu_bank_routed.png

=======  ================================================  ======  ======  ======  ========  ===  =============================  ============================
Run      Stage reached                                     WNS     TNS     Hold    Overflow  DRC  Area (um2), outline (um)       Record
=======  ================================================  ======  ======  ======  ========  ===  =============================  ============================
bank 1   scan; placement stopped                           --      --      --      --        --   1,524, core 99.3 x 82.6        `bank_01_scan_supplies.rst`_
bank 2   placement                                         0.226   0.000   0.005   0         --   about 1,504, core 99.3 x 82.6  `bank_02_scan_enable.rst`_
bank 3   placement                                         0.171   0.000   0.006   0         --   1,515, core 99.3 x 82.6        `bank_03_placed.rst`_
bank 4   placement, clean rebuild                          0.171   0.000   0.006   0         --   1,515, core 99.3 x 82.6        `bank_03_placed.rst`_
bank 5   placement                                         0.204   0.000   0.009   0         --   1,512, die 101.5 x 84.8        `bank_03_placed.rst`_
bank 6   clock tree, global route; detailed route stopped  0.148   0.000   0.004   0         --   1,753, die 101.5 x 84.8        `bank_04_route.rst`_
bank 7   GDS, whole sign-off run (FAIL)                    0.174   0.000   0.005   0         0    1,755, die 101.5 x 84.8        `bank_05_signoff.rst`_
top 1    placement                                         0.024   0.000   0.004   --        --   6,364, die 431.7 x 212.2       `ccu_top_place.rst`_
top 2    placement                                         0.018   0.000   0.004   0         --   6,442, die 431.9 x 212.0       `ccu_top_place.rst`_
top 3    placement, wider mesh                             0.031   0.000   0.004   0         --   6,394, die 431.9 x 212.0       `ccu_top_place.rst`_
top 4    placement, later RTL                              0.031   0.000   0.004   0         --   6,394, die 431.9 x 212.0       `ccu_top_place.rst`_
top 5    placement, 20 entries                             0.028   0.000   0.005   0         --   6,706, die 431.9 x 214.1       `ccu_top_place.rst`_
bank 8   GDS, whole sign-off run (FAIL on ir)              0.183   0.000   0.003   0         0    1,755, die 101.5 x 84.8        `bank_06_signoff.rst`_
bank 9   GDS, whole sign-off run, SIGNOFF PASS             0.179   0.000   0.001   0         0    1,755, die 101.5 x 84.8        `bank_06_signoff.rst`_
top 6    clock tree trials a to g (record)                 0.022   0.000   -0.002  --        --   8,105, die 431.9 x 214.1       `ccu_top_cts.rst`_
top 7    clock tree; stopped at global route               0.023   0.000   -0.054  --        --   8,056, die 431.9 x 214.1       `ccu_top_cts.rst`_
top 8    GDS, whole sign-off run (FAIL)                    -0.051  -2.712  -0.018  0         --   8,116, die 431.9 x 214.1       `ccu_top_route.rst`_
top 9    clock tree trials a to e, global route (record)   -0.030  -0.511  -0.007  0         --   7,837, die 431.9 x 214.1       `ccu_top_balance.rst`_
bank 10  GDS, sign-off stopped (FAIL on ir)                --      --      --      0         0    1,756, die 101.5 x 84.8        `bank_07_sram_clock.rst`_
bank 11  GDS, whole sign-off run, SIGNOFF PASS             0.181   0.000   0.001   0         0    1,755, die 101.5 x 84.8        `bank_07_sram_clock.rst`_
top 9    GDS, whole sign-off run (FAIL)                    -0.051  -9.734  -0.011  0         --   7,869, die 431.9 x 214.1       `ccu_top_signoff.rst`_
bank 12  GDS (ECO stage, no change), SIGNOFF PASS          0.181   0.000   0.001   0         0    1,755, die 101.5 x 84.8        `ccu_top_route_convergence.rst`_
bank 13  GDS, ECO in route session; DEF and SPEF as 12     0.181   0.000   0.001   0         0    1,755, die 101.5 x 84.8        `ccu_top_eco.rst`_
top 10a  scan stage; placer diverged (GPL-0305)            --      --      --      --        --   die 431.9 x 228.4              `ccu_top_route_convergence.rst`_
top 10   detailed route, stopped in its seventh pass       0.001   0.000   -0.014  0         322  8,020, die 431.9 x 228.4       `ccu_top_route_convergence.rst`_
top 11   global route; first detailed-route pass tried     0.011   0.000   -0.008  0         --   7,962, die 431.9 x 230.6       `ccu_top_route_convergence.rst`_
top 11b  GDS (ECO crashed), whole sign-off run (FAIL)      0.018   0.000   -0.013  0         0    8,022, die 431.9 x 230.6       `ccu_top_signoff_11.rst`_
top 12   GDS without ECO, whole sign-off run (FAIL)        0.015   0.000   -0.004  0         0    8,054, die 431.9 x 230.6       `ccu_top_eco.rst`_
top 13   GDS with ECO, whole sign-off run (FAIL)           0.021   0.000   -0.011  0         0    8,068, die 431.9 x 230.6       `ccu_top_run13.rst`_
top 14   GDS, two ECO rounds, whole sign-off run (FAIL)    0.014   0.000   0.003   0         0    8,199, die 431.9 x 230.6       `ccu_top_run14.rst`_
top 15   GDS, two ECO rounds, whole sign-off run (PASS)    0.014   0.000   0.005   0         0    8,208, die 431.9 x 230.6       `ccu_top_run15.rst`_
bank 14  GDS on 14 route threads, same as bank run 12      0.181   0.000   0.001   0         0    1,755, die 101.5 x 84.8        `ccu_top_run16.rst`_
top 16   GDS, one ECO round, whole sign-off run (PASS)     0.020   0.000   0.005   0         0    8,331, die 431.9 x 230.6       `ccu_top_run17.rst`_
top 17   global route from top run 16's tree; stopped      0.007   0.000   -0.003  0         --   die 431.9 x 230.6              `ccu_top_run17.rst`_
top 18   GDS, one ECO round, whole sign-off run (PASS)     0.001   0.000   0.005   0         0    8,369, die 431.9 x 230.6       `ccu_top_run17.rst`_
top 19   top run 18 routed, ECO by swaps, sign-off (PASS)  0.001   0.000   0.002   0         0    8,360, die 431.9 x 230.6       `ccu_top_run19.rst`_
top 20   make signoff, clean checkout (SIGNOFF PASS)       0.001   0.000   0.002   0         0    8,360, die 431.9 x 230.6       `ccu_top_run19.rst`_
bank 15  GDS on a new machine, figures as bank run 12      0.181   0.000   0.001   0         0    1,755, die 101.5 x 84.8        `ccu_top_run21.rst`_
top 21a  mended RTL, GDS, sign-off (FAIL on record)        0.005   0.000   0.003   0         0    8,438, die 431.9 x 230.9       `ccu_top_run21.rst`_
top 21   21a with the ingress ECO, sign-off (PASS)         0.028   0.000   0.003   0         0    8,438, die 431.9 x 230.9       `ccu_top_run21.rst`_
=======  ================================================  ======  ======  ======  ========  ===  =============================  ============================

Bank run 15 and top run 21 are the current state. Top run 21 is the top
after the RTL mends of review rows R23 to R25, built by ``make signoff``
from an empty build folder, with the ingress ECO stage added after its
first sign-off (`ccu_top_run21.rst`_). Before them, bank run 12 and top
run 19 were the current state. Top run 19 is top run
18's detailed route with the ECO that repairs by threshold-voltage swaps,
and its row gives sign-off's figures (`ccu_top_run19.rst`_). Top run 20 is
``make signoff`` on a clean checkout of commit 30d0b8a, which gave SIGNOFF
PASS at both levels with every own check passing in 5 h 3 min. It built
bank run 12 and top run 19 again exactly, and its row gives sign-off's
figures. Top runs 17
and 18 took top run 16's clock tree through the changed global route
stage, and top run 18 was signed off after one ECO round
(`ccu_top_run17.rst`_). Before them, bank run 12 and top run 15 were the
current state, and top run 16 was signed off. Bank run 14 and top
run 16 time the flow for one ``make signoff`` run (`ccu_top_run16.rst`_).
Bank run 14 is bank run 12 built again on 14 route threads, identical in
DEF, netlist and SPEF. Top run 16 was built from synthesis with test
control trees of at most 40 loads a net and hold repaired again on the
global routes. Its row gives the ECO's last extraction, after the one
round that the first extraction's hold and slew misses started. It
reached its final database at the end of a session, and no sign-off run
was made on it. Top run 15 takes top
run 14's global route database through the route stage again, with an ECO
that splits a buffer whose extracted net is over the slew limit
(`ccu_top_run15.rst`_). Its row gives sign-off's setup at SS and hold at
FF and the routed standard-cell area. Before it, bank run 12 and top run 14
were the current state (`ccu_top_run14.rst`_). Top run 14's sign-off run
missed the slew limit on six test enable pins, and ``record`` on this
folder's ``signoff.csv``, which still held top run 11b's figures. Before
that, bank run 12 and top run 13 were the current state
(`ccu_top_run13.rst`_), and before that bank run 12
and top run 12. Top run 12 is top run
11 built again from its placement with the clock tree of
`ccu_top_clock_slew.rst`_, hold repaired 8 ps over the limit on the global
routes, and the ECO in the route stage's session (`ccu_top_eco.rst`_). It
routed clean in eight passes. Its ECO made its repairs and was stopped
in its detailed route, which sweeps the whole top in each pass, so the
routed database was taken to GDS without it, by hand, and through a whole
sign-off run. Its row gives sign-off's hold at FF and the routed
standard-cell area, and setup at SS from flat timing (+14.7 ps, sign-off's
``slack`` passing in every mode). The port skew of its tree is in
`ccu_top_port_skew.rst`_. Before it, bank run 12 and top run 11b were the
current state. Top run 11b is top
run 11 with its clock tree and global route built again, routed clean in
seven detailed-route passes, and taken to GDS without its ECO stage, which
crashed in its detailed route. Its row gives sign-off's figures (setup at
SS, hold at FF, no router violation, the kit's deck clean) from the whole
sign-off run in `ccu_top_signoff_11.rst`_, and the routed standard-cell
area. Before it, bank run 12 and top run 10 were the current state. Bank run 12 is bank
run 11 passed through the new ECO stage, which found hold met at every
corner and changed nothing, and it passed a whole sign-off run again. Top
run 10 is built on bank run 12's views and the changed RTL. Its row gives
the figures after repair on the global routes (setup at SS, hold at FF)
and the cell area after the clock tree. Its detailed route fell to 322
violations in six passes, all along the partitions' pin edges, and stood
still there (pass table and maps in its record).
Top run 10a was the same build stopped in the scan stage, where the placer
diverged on its own bin grid. Top run 11 keeps the straps clear of the
pin edges; its row gives the figures after repair on the global routes,
and its first detailed-route pass, tried alone, left 17,293 violations,
only 110 of them at the pin edges. Before them, bank run 11 and top run 9 were
the current state. The partition views against flat timing are
compared in `ccu_top_views_flat.rst`_, the clamp simulation through a power
cycle of the north row is `ccu_top_clamp_modes.rst`_, the static drop of
both rails over both levels is `ccu_top_ir_rails.rst`_ (top run 9, bank
run 12), and the bench cases and mutant runs of this pass are in
`bench_tests_mutants.rst`_. Bank runs 9 and 11 are
signed off (whole sign-off runs, SIGNOFF PASS), and bank run 11 also
passes the project's clock slew check. Top run 9 rests on the partition
views of bank run 9 and reached GDS after three detailed-route passes. Its
row gives sign-off's figures (setup at SS, hold at FF) and the
standard-cell area of the routed top. Its DRC column is empty for want of
width: the router left 3,007 violations and the kit's deck found 378
markers. Its whole sign-off run failed, and each miss is listed in
``signoff/pending``. Bank run 10's figures were not recorded, since its
sign-off run was stopped once ``ir`` had failed. The top's floorplan and grid are
recorded in `ccu_top_floorplan.rst`_, its static IR estimate in
`ccu_top_ir.rst`_, and the project's own gate-level checks in
`checks_scan_reset.rst`_. The checks of the flow and of the floorplan were
each seen to fail once on the inputs in ``tests/cases/``, as recorded in
`bank_checks.rst`_.

.. _bank_01_scan_supplies.rst: bank_01_scan_supplies.rst
.. _bank_02_scan_enable.rst: bank_02_scan_enable.rst
.. _bank_03_placed.rst: bank_03_placed.rst
.. _bank_checks.rst: bank_checks.rst
.. _bank_04_route.rst: bank_04_route.rst
.. _ccu_top_place.rst: ccu_top_place.rst
.. _ccu_top_floorplan.rst: ccu_top_floorplan.rst
.. _ccu_top_ir.rst: ccu_top_ir.rst
.. _bank_05_signoff.rst: bank_05_signoff.rst
.. _bank_06_signoff.rst: bank_06_signoff.rst
.. _ccu_top_cts.rst: ccu_top_cts.rst
.. _ccu_top_route.rst: ccu_top_route.rst
.. _ccu_top_balance.rst: ccu_top_balance.rst
.. _checks_scan_reset.rst: checks_scan_reset.rst
.. _bank_07_sram_clock.rst: bank_07_sram_clock.rst
.. _ccu_top_signoff.rst: ccu_top_signoff.rst
.. _ccu_top_route_convergence.rst: ccu_top_route_convergence.rst
.. _ccu_top_views_flat.rst: ccu_top_views_flat.rst
.. _ccu_top_clamp_modes.rst: ccu_top_clamp_modes.rst
.. _ccu_top_ir_rails.rst: ccu_top_ir_rails.rst
.. _bench_tests_mutants.rst: bench_tests_mutants.rst
.. _ccu_top_signoff_11.rst: ccu_top_signoff_11.rst
.. _ccu_top_eco.rst: ccu_top_eco.rst
.. _ccu_top_port_skew.rst: ccu_top_port_skew.rst
.. _ccu_top_clock_slew.rst: ccu_top_clock_slew.rst
.. _ccu_top_run13.rst: ccu_top_run13.rst
.. _ccu_top_run14.rst: ccu_top_run14.rst
.. _ccu_top_run15.rst: ccu_top_run15.rst
.. _ccu_top_run16.rst: ccu_top_run16.rst
.. _ccu_top_run17.rst: ccu_top_run17.rst
.. _ccu_top_run19.rst: ccu_top_run19.rst
.. _ccu_top_run21.rst: ccu_top_run21.rst
