source flow/common/checks.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/corners.tcl
source flow/ccu_top/corners.tcl
source flow/ccu_top/clock_split.tcl

set ::clock_tree_built 1
load_top_corners $::env(TOP_START) $::env(TOP_SDC)
check_top_constraints

# Hold is repaired here against the partition views that the ECO judges by. With the SDC's derate
# alone, hold at SS fell from +13.5 ps on the repaired global routes to +3.4 ps in the first ECO
# extraction of top run 15, most of it on paths from the partitions.
derate_partition_views 2

# global route
# M8 and M9 carry only the power meshes, so signals stop at M7. M2 and M3 held most of the first
# detailed-route pass's violations in top run 9 (end-of-line keep-outs and shorts at pin access), so
# the global router leaves more of their tracks to pin access.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.3
global_route -verbose -congestion_report_file [stage_report 7_congestion.rpt]
estimate_parasitics -global_routing
report_corners global_route

# clock tree on the global routes
# The tree is sized, and split where sizing ends, to 55 ps at SS on the global routes, which read the
# slew of the routed tree within about 1 ps (top run 13: 61.8 ps at clkbuf_leaf_27_clk_regs/A on the
# global routes, 60.7 ps extracted). The ECO after detailed routing sized the tree there instead, and
# the clock nets it routed again moved one leaf buffer's delay by 20 ps at FF after its hold repair.
size_clock_drivers 55.0 {estimate_parasitics -global_routing; sta::find_delays}
split_clock_nets 55.0 {estimate_parasitics -global_routing}

# The changed drivers are legalized and the design routed again. The global-route estimate leaves the
# nets that the clock edits changed marked as stale, and the repairs below then stop (EST-0104), so the
# placement estimate, which clears them, is made first.
detailed_placement
global_route -congestion_report_file [stage_report 7_congestion_clock.rpt]
estimate_parasitics -placement
estimate_parasitics -global_routing
report_corners clock_tree

# repair on global routes
# scan_enable is left free for hold, as in the clock tree stage
# Hold is repaired 8 ps over the limit, because legalizing the hold buffers and routing the design
# again cost 10 ps at FF (top run 11: +5.0 ps after repair, -4.8 ps on the new global routes). The
# ECO after detailed routing repairs what routing and extraction take. At 15 ps the repair was still
# inserting buffers after 30 minutes, each followed by an incremental global route, and the bank's
# share of endpoints under 15 ps (1,136 of its flip-flops) put it on course for the buffer limit.
set setup_margin 10
set hold_margin 8
# The incremental router stopped here with GRT-0229 (an edge usage of 65535), so the repaired design is
# routed again from scratch instead.
#
# Long wires are buffered at 150 um. The request bus from dispatch to the eight partitions spans 350 um,
# and its drivers read 340 ps of slew on the global routes and 368 ps extracted (top run 13) against
# the kit's 320 ps limit, while the repair by slew alone left them as they were.
# Slew is repaired 20% inside the limit and capacitance 10% inside. In top run 16 seven pins on two
# nets driven by x1 gates over 28.8 fF and 18.7 fF of wire read up to 343.6 ps once extracted, while
# the global-route report after this repair had shown no violator, and they started an ECO round.
set test_enable [get_ports scan_enable]
repair_design -max_wire_length 150 -slew_margin 20 -cap_margin 10
unset_case_analysis $test_enable
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 10
set_case_analysis 0 $test_enable
detailed_placement
global_route -congestion_report_file [stage_report 7_congestion_repaired.rpt]
estimate_parasitics -global_routing
set routed [report_corners repaired_global_route]

# Legalizing the hold buffers and routing again took hold at FF from the 8 ps margin to -2.7 ps in top
# run 14, and detailed routing took 2 ps more. The ECO then needed a round of repair and incremental
# routing, which sweeps the whole top (over an hour). Hold is repaired again on the new global routes,
# at most three times, until both corners keep 8 ps, with a margin of 10 ps, and only the nets that a
# pass changes are routed again. Routed again from scratch after each pass, the top did not converge:
# in top run 17 hold at FF read -2.7, +1.5, +1.3 and -3.4 ps over three passes of 12 ps, and the
# clock slew at SS moved between 55.7 and 60.0 ps, since every net, the clock nets too, took new routes.
set hold_kept 8.0
set hold_pass_margin 10
for {set pass 1} {$pass <= 3} {incr pass} {
  set short 0
  foreach corner {slow fast} {
    if {[lindex [dict get $routed $corner] 2] < $hold_kept} {
      set short 1
    }
  }
  if {!$short} break
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  global_route -start_incremental
  unset_case_analysis $test_enable
  repair_timing -hold -hold_margin $hold_pass_margin -setup_margin $setup_margin -max_buffer_percent 10
  set_case_analysis 0 $test_enable
  detailed_placement
  global_route -end_incremental -congestion_report_file [stage_report 7_congestion_hold_$pass.rpt]
  estimate_parasitics -global_routing
  set routed [report_corners hold_repair_$pass]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report 7_grt_electrical.rpt]

# Detailed routing starts only with timing nearly met on the global routes. The top is let through
# at 50 ps, so that this first pass reaches GDS and sign-off with its misses listed (top run 8: setup
# -38.5 ps at SS and hold -37.0 ps at FF after repair).
set setup_floor -50
set hold_floor -50
foreach corner {slow fast} {
  lassign [dict get $routed $corner] wns tns hold slew
  if {$wns < $setup_floor || $hold < $hold_floor} {
    error [format "global route at %s: WNS %.1f ps, hold %.1f ps, detailed routing not started" $corner $wns $hold]
  }
}
write_db $::env(TOP_RESULT)
