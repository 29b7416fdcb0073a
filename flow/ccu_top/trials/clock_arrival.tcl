# Trial, not run by make: the least and greatest clock arrival at every clock pin of clk, one line a pin,
# on a top database's global routes or on its extraction (DB, SPEF as in hold_paths.tcl), written to OUT.
source flow/common/checks.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/corners.tcl
source flow/ccu_top/corners.tcl
set ::clock_tree_built 1
load_top_corners $::env(DB) $::env(TOP_SDC)
derate_partition_views 2
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) ne ""} {
  source $::env(LAYER_RC)
}
if {$::env(SPEF) ne ""} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
} else {
  estimate_parasitics -global_routing
}
set f [open $::env(OUT) w]
foreach pin [all_registers -clock clk -clock_pins] {
  puts $f "[get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}
close $f
