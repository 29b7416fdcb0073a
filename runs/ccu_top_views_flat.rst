Top: partition views against flat timing
========================================

Flat timing of top run 9 found a path from ``u_bank_4`` through its clamp to the staging buffer 9 ps worse than the hierarchical timing on the partition's Liberty views showed it. This record compares both at the partition pins and gives the cause and the fix in the views.

Reports
-------

The flat check on top run 9 (bank run 9 netlists and SPEF) reported::

    flat_timing mode=eight_bank corner=SS group=u_bank_4_to_top setup_ps=-40.6 setup_end=u_front.u_ingress.skid_event[67]$_DFFE_PP_/D
    flat_timing mode=eight_bank corner=SS group=u_bank_0_to_top setup_ps=-3.5 setup_end=u_front.u_ingress.skid_event[67]$_DFFE_PP_/D

The same path in OpenSTA, once on the run 9 view and once flat, differs only inside the partition::

    view   370.71 ^ u_bank_4/clk (ccu_bank)
    view   723.60 ^ u_bank_4/req_credit (ccu_bank)          slack -31.74
    flat   367.61 ^ partition_clock_column_0/Y (BUFx12_ASAP7_75t_L)
    flat   399.61 ^ u_bank_4/delaybuf_4_clk/Y (BUFx12_ASAP7_75t_L)
    flat   730.88 ^ u_bank_4/output142/Y (BUFx2_ASAP7_75t_L)   slack -40.63

The partition alone, read as ``flow/ccu_top/bank_views.tcl`` reads it, gave the first clock buffer 20.71 ps with an ideal edge at ``clk`` and 28.70 ps with 26 ps, the transition that the top's column driver delivers.

Cause
-----

The views are written from the partition SDC with ``set_driving_cell`` removed, so that the driver's delay is not counted twice at the top. That left every input with an ideal transition while ``write_timing_model`` characterized the view. Its clock-to-output arcs and input margins are scalars in the input transition, so every clocked output of the view was about 8 ps early at SS, and the input margins assumed ideal data edges.

Fix
---

``flow/ccu_top/bank_views.tcl`` now sets the transition at the partition's inputs before the view is written. The clock pin takes the transition measured at the partition clock pins in top run 9 (27.1 ps at SS, 19.2 to 20.5 ps at TT and 17.3 ps at FF). Data inputs take the kit's 320 ps limit for setup and stay ideal for hold. No constraint changed.

Results
-------

The views were written again from bank run 11 with the changed script, by the commands of ``do-views-top`` with ``TOP=build/ccu_top_r11`` and one thread. Both sides were then timed with ``scripts/view_compare.tcl`` on the netlist and SPEF of top run 9 and ``constraints/ccu_top.eight_bank.sdc``. The figures came from a working copy of that script which differed only in the names of its environment variables. The committed script, run again on both sides at SS with bank run 11, gave the same reports. Before is the run 9 view against the bank run 9 netlist, after is the new run 11 view against the bank run 11 netlist. The difference is the view's slack less the flat slack, so a positive figure is an optimistic view. Slacks are in ps, and the worst path through each pin group is taken on each side.

.. table:: SS, eight-bank mode

   ============  ==============  =====  ======  ======  =====  ======  ======  =====
   partition     pins            check  before                 after
   ------------  --------------  -----  ---------------------  ---------------------
   \             \               \      view    flat    diff   view    flat    diff
   ============  ==============  =====  ======  ======  =====  ======  ======  =====
   u_bank_0      req_credit      setup  5.4     -3.5    8.9    -4.7    -5.1    0.4
   u_bank_0      req_credit      hold   286.1   283.4   2.7    295.1   284.7   10.4
   u_bank_0      rsp outputs     setup  298.6   290.3   8.3    289.9   290.0   -0.2
   u_bank_0      rsp outputs     hold   48.8    41.7    7.1    56.8    41.8    15.0
   u_bank_0      req inputs      setup  584.6   490.9   93.8   530.5   489.9   40.6
   u_bank_0      req inputs      hold   164.1   168.1   -4.0   156.1   168.1   -12.0
   u_bank_0      rsp_credit      setup  719.0   688.8   30.2   665.1   688.7   -23.6
   u_bank_0      rsp_credit      hold   184.0   174.1   9.9    175.7   173.8   1.9
   u_bank_4      req_credit      setup  -31.7   -40.6   8.9    -41.9   -42.4   0.5
   u_bank_4      req_credit      hold   373.4   370.7   2.6    382.4   372.1   10.3
   u_bank_4      rsp outputs     setup  57.6    49.1    8.5    48.9    48.8    0.0
   u_bank_4      rsp outputs     hold   58.4    51.4    7.0    66.6    51.9    14.7
   u_bank_4      req inputs      setup  586.0   491.0   94.9   531.8   490.1   41.7
   u_bank_4      req inputs      hold   163.1   166.9   -3.8   155.1   166.9   -11.8
   u_bank_4      rsp_credit      setup  711.7   682.6   29.1   657.8   682.0   -24.2
   u_bank_4      rsp_credit      hold   190.3   180.7   9.6    182.0   180.4   1.6
   ============  ==============  =====  ======  ======  =====  ======  ======  =====

At SS the credit path's clock-to-output arc of ``u_bank_4`` was 352.9 ps on the view against 360.2 ps flat before, and 363.1 ps against 361.9 ps after.

.. table:: FF, eight-bank mode

   ============  ==============  =====  ======  ======  =====  ======  ======  =====
   partition     pins            check  before                 after
   ------------  --------------  -----  ---------------------  ---------------------
   \             \               \      view    flat    diff   view    flat    diff
   ============  ==============  =====  ======  ======  =====  ======  ======  =====
   u_bank_0      req_credit      setup  447.4   442.0   5.3    442.1   441.1   1.1
   u_bank_0      req_credit      hold   166.7   166.0   0.7    171.4   166.8   4.6
   u_bank_0      rsp outputs     setup  665.2   661.0   4.2    660.9   660.9   0.0
   u_bank_0      rsp outputs     hold   19.2    16.8    2.5    23.3    16.9    6.4
   u_bank_0      req inputs      setup  795.5   724.5   70.9   761.8   724.1   37.6
   u_bank_0      req inputs      hold   67.6    68.8    -1.2   63.5    68.7    -5.3
   u_bank_0      rsp_credit      setup  919.5   904.6   14.9   881.6   904.4   -22.8
   u_bank_0      rsp_credit      hold   83.2    76.6    6.6    79.1    76.5    2.6
   u_bank_4      req_credit      setup  416.5   411.5   5.0    411.3   410.5   0.8
   u_bank_4      req_credit      hold   214.2   213.3   0.9    218.9   214.2   4.8
   u_bank_4      rsp outputs     setup  499.4   494.9   4.5    495.0   494.8   0.2
   u_bank_4      rsp outputs     hold   24.4    21.2    3.2    28.6    21.5    7.1
   u_bank_4      req inputs      setup  795.6   724.7   70.9   761.9   724.3   37.6
   u_bank_4      req inputs      hold   66.5    67.5    -1.0   62.4    67.4    -5.0
   u_bank_4      rsp_credit      setup  918.1   903.2   15.0   880.2   902.9   -22.7
   u_bank_4      rsp_credit      hold   84.4    77.8    6.6    80.3    77.8    2.5
   ============  ==============  =====  ======  ======  =====  ======  ======  =====

Open items
----------

Setup from the partition outputs now agrees within 1 ps, and the failing credit path of ``u_bank_4`` reads the same on the view as flat. With bank run 11 it fails by 42 ps either way. That path is a top fault and is not fixed here.

Hold from the partition outputs is now 10 to 15 ps optimistic on the view at SS and 5 to 7 ps at FF. ``write_timing_model`` writes one clock-to-output arc, from the late arrival, and the top derates it by 0.95 for hold. The kit's pin capacitances have ranges, so the early path inside the partition also sees lighter loads. Bank run 11 alone at SS, with 27 ps at ``clk``, reached ``req_credit`` at 337.37 ps late (321.3 ps without derates) and 293.09 ps early (308.5 ps without derates), so the view's early arc is about 12 ps long. The fix raised the late arrival by the clock edge, so this gap grew by about 8 ps at SS and 4 ps at FF. It is not fixed, since the tool writes no early arc, and the top's hold at the partition outputs must be judged by flat timing until it is.

Setup into the request inputs stays about 41 ps optimistic at SS and 38 ps at FF. The spine's request bus reaches the partition pins with transitions of up to 277 ps at SS (``req_operands[66]``) and 617 ps at FF (``req_index[0]``) in top run 9, the latter over the kit's 320 ps limit, so the first cell inside the partition is slower than a characterization at 320 ps gives. These paths have about 490 ps of slack at SS. The transition at FF was not followed up.

Only eight-bank mode, banks 0 and 4 and the SS and FF corners were compared. The TT view was written but not compared. The top was not rebuilt on the new views, and sign-off was not run on them.
