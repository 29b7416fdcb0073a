source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] clock_split.tcl]
source flow/common/netlist_report.tcl

read_db $::env(TOP_START)
source $::env(TOP_PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(TOP_SLOW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(TOP_SDC)
source $::env(TOP_PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* AO221x1_ASAP7*}
set block [ord::get_db_block]

# pins follow the placed logic, then timing-driven placement
global_placement -skip_io -density 0.5 -bin_grid_count 256
place_top_pins {*}[spine_edges]
global_placement -timing_driven -routability_driven -density 0.5 -pad_left 1 -pad_right 1 -bin_grid_count 256

# port buffers and electrical repair
# the test controls are left free here, or their nets of over 10,000 scan flip-flops would get no buffer tree
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
read_sdc $::env(TOP_SDC)
repair_design

# test control trees
# The repair builds the scan enable tree as buffers of up to 74 loads a net. In top run 15 one such net
# of 64 loads, 62 um from its buffer, read 280 ps of slew at FF on the global routes and 332 ps
# extracted, against the kit's 320 ps, and each ECO round that split it moved the miss one level up the
# tree. Every net of the scan_enable and scan_mode trees is split here until it drives at most 40
# loads, and the twins stand at the middle of their loads.
set tree_load_limit 40
for {set pass 1} {$pass <= 4} {incr pass} {
  set crowded {}
  set pending [lmap port {scan_enable scan_mode} {[$block findBTerm $port] getNet}]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      incr loads
      if {[cell_kind [$inst getMaster]] eq "buffer"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    if {$loads > $tree_load_limit && $driver ne "" && [cell_kind [$driver getMaster]] eq "buffer"} {
      lappend crowded $driver
    }
  }
  if {[llength $crowded] == 0} break
  foreach driver $crowded {
    set twin [split_clock_driver $driver]
    [$block findNet $twin] setSigType SIGNAL
  }
  puts "test control trees, pass $pass: [llength $crowded] nets over $tree_load_limit loads split"
}
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters {SDFH*} -left 2 -right 2
detailed_placement
check_placement -verbose

# report
file mkdir $::env(TOP_REPORTS)
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(TOP_REPORTS)/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(TOP_REPORTS)/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(TOP_REPORTS)/5_place_electrical.rpt

write_db $::env(TOP_RESULT)

# congestion of the spine
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.3
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $::env(TOP_REPORTS)/5_place_congestion.rpt -allow_congestion -verbose
