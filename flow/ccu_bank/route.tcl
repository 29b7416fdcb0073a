source flow/common/setup.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/settings.tcl
source flow/ccu_bank/corners.tcl

set ::clock_tree_built 1
load_corners $::env(BANK_DIR)/6_cts.odb $::env(BANK_SDC)
set clock_min_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer M5
check_constraints

# global route
# the router stops on any overflow, so a congested placement never reaches detailed routing
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -verbose -congestion_report_file [stage_report 7_congestion.rpt]
estimate_parasitics -global_routing
report_corners global_route

# repair on global routes
# scan_enable is left free for hold, as in the clock tree stage
set setup_margin 10
set hold_margin 5
set test_enable [get_ports scan_enable]
global_route -start_incremental
repair_design
unset_case_analysis $test_enable
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_case_analysis 0 $test_enable
detailed_placement
global_route -end_incremental -congestion_report_file [stage_report 7_congestion_repaired.rpt]
global_connect
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report 7_grt_electrical.rpt]
set routed [report_corners repaired_global_route]

# Detailed routing starts only with timing nearly met on the global routes, because its own repair
# options are few.
set setup_floor -20
set hold_floor -5
foreach corner {slow fast} {
  lassign [dict get $routed $corner] wns tns hold slew
  if {$wns < $setup_floor || $hold < $hold_floor} {
    error [format "global route at %s: WNS %.1f ps, hold %.1f ps, detailed routing not started" $corner $wns $hold]
  }
}
save_stage $::env(BANK_DIR)/7_1_grt.odb
