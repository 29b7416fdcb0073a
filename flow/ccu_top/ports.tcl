# The flat timing check takes the port budgets from the mean clock arrival over every register, the
# partitions' own included, which lay 31.6 ps after the top's own mean at SS in top run 21. Paths from
# the ingress ports are therefore given 40 ps of setup here, enough for both functional modes, by
# threshold-voltage swaps that keep every wire.
source flow/common/checks.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/corners.tcl
source flow/ccu_top/corners.tcl
source flow/ccu_top/vt_swap.tcl

set ::clock_tree_built 1
load_top_corners $::env(TOP_START) $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# parasitics of the saved database, extracted in a session of their own
set spef [file rootname $::env(TOP_RESULT)]_start.spef
exec -ignorestderr env EXTRACT_DATABASE=$::env(TOP_START) EXTRACT_RULES=$::env(TOP_PLATFORM_DIR)/rcx_patterns.rules \
  EXTRACT_SPEF=$spef openroad -exit -no_init -log [file rootname $spef].log flow/common/extract.tcl > /dev/null
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set floor_ps 40
set hold_floor_ps 2
set ingress [get_ports {s_axis_tvalid s_axis_tdata[*]}]
report_corners ports_start

# Worst endpoint first. Each path from a port is raised through its own pins from the port on, since
# the worst path through the register's input can come from another source. The names are taken
# ahead of the swaps, which leave the timer's path ends invalid.
proc ingress_slack {ingress end} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -from $ingress -to [get_pins $end] -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return inf
  }
  return [get_property $path slack]
}

set ends [lmap end [find_timing_paths -path_delay max -corner slow -from $ingress -group_path_count 2000 \
  -endpoint_path_count 1 -slack_max $floor_ps] {get_full_name [$end pin]}]
set short {}
foreach end_name $ends {
  set end [string map {[ \\[ ] \\]} $end_name]
  set path [lindex [find_timing_paths -path_delay max -corner slow -from $ingress -to [get_pins $end] -endpoint_path_count 1] 0]
  set through [lmap pin [data_outputs $path] {get_full_name $pin}]
  foreach pin_name $through {
    if {[ingress_slack $ingress $end] >= $floor_ps} {
      break
    }
    speed_up_through $pin_name $floor_ps $hold_floor_ps
  }
  if {[ingress_slack $ingress $end] < $floor_ps} {
    lappend short $end_name
  }
}
puts "ports: [llength $short] ingress endpoints left under $floor_ps ps"
foreach pin $short {
  puts "ports: short $pin [format %.1f [ingress_slack $ingress [string map {[ \\[ ] \\]} $pin]]] ps"
}

report_checks -corner slow -from $ingress -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -corner fast -path_delay min -from $ingress -group_path_count 5 -endpoint_path_count 1 -format end
write_db $::env(TOP_RESULT)
