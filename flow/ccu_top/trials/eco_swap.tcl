# Trial, not run by make: the threshold-voltage swaps of the ECO on a routed top database (DB) and its
# first extraction (SPEF), as the route stage's session has them.
source flow/common/checks.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/corners.tcl
source flow/ccu_top/corners.tcl
source flow/ccu_top/vt_swap.tcl
source $::env(TOP_PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow typical fast
foreach {corner libs} [list slow $::env(TOP_SLOW_LIBS) typical $::env(TOP_TYPICAL_LIBS) fast $::env(TOP_FAST_LIBS)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DB)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* AO221x1_ASAP7*}
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
source $::env(TOP_PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
derate_partition_views 3
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(SPEF)
}
proc figures {stage} {
  report_corners $stage
  set typical [sta::find_scene typical]
  puts [format "%s typical: hold %.1f ps" $stage [sta::time_sta_ui [sta::worst_slack_scene $typical min]]]
  report_check_types -max_slew -max_capacitance -violators > [stage_report ${stage}_electrical.rpt]
  puts [read [open [stage_report ${stage}_electrical.rpt]]]
}
figures swap_before
set test_enable [get_ports scan_enable]
unset_case_analysis $test_enable
swap_for_slew [stage_report swap_before_electrical.rpt] 5.0
report_check_types -max_slew -max_capacitance -violators > [stage_report swap_slew_electrical.rpt]
swap_for_slew [stage_report swap_slew_electrical.rpt] 5.0
set failed [swap_for_hold 2.0 5.0]
puts "still missing: $failed"
set_case_analysis 0 $test_enable
figures swap_after
foreach pin $failed {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin]]
  report_checks -corner fast -path_delay min -to $pin -format full_clock_expanded -digits 1
  report_checks -corner slow -path_delay max -to $pin -format full_clock_expanded -digits 1
}
