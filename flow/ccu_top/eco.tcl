source flow/common/checks.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/corners.tcl
source flow/ccu_top/corners.tcl
source flow/ccu_top/clock_split.tcl

# three corners, so that hold is repaired at TT as well as at FF
source $::env(TOP_PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow typical fast
foreach {corner libs} [list slow $::env(TOP_SLOW_LIBS) typical $::env(TOP_TYPICAL_LIBS) fast $::env(TOP_FAST_LIBS)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TOP_START)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* AO221x1_ASAP7*}
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
source $::env(TOP_PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters {SDFH*} -left 2 -right 2
set block [ord::get_db_block]

# Nets that share a name with an instance, such as the clock balance buffers', are renamed, since the
# SPEF reader takes such a name for an instance's pin and drops the net's parasitics.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# The extracted parasitics reach the timer only through a SPEF file.
proc extract_and_report {stage} {
  extract_parasitics -ext_model_file $::env(TOP_PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(TOP_RESULT)]_$stage.spef
  write_spef $spef
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
  set figures [report_corners $stage]
  set typical [sta::find_scene typical]
  set typical_hold [sta::time_sta_ui [sta::worst_slack_scene $typical min]]
  puts [format "%s typical: hold %.1f ps" $stage $typical_hold]
  dict set figures typical [list 0 0 $typical_hold 0]
  report_check_types -max_slew -max_capacitance -violators > [stage_report ${stage}_electrical.rpt]
  set channel [open [stage_report ${stage}_electrical.rpt]]
  dict set figures electrical [string length [string trim [read $channel]]]
  close $channel
  return $figures
}

# extracted routed design
# A routed top that meets setup, hold at every corner, the clock slew target and the electrical
# limits is kept as it is, so that no routing is redone.
set before [extract_and_report eco_routed]
set clean [expr {[dict get $before electrical] == 0}]
foreach corner {slow typical fast} {
  lassign [dict get $before $corner] wns tns hold slew
  if {$wns < 0 || $hold < 0 || $slew > 57.0} {
    set clean 0
  }
}
if {$clean} {
  puts "eco: timing, clock slew and electrical limits met, no change"
  file copy -force $::env(TOP_START) $::env(TOP_RESULT)
  exit
}

# repairs on the extracted parasitics
# Clock drivers are sized, and split where sizing ends, while the routed tree is over 57 ps at SS.
# Split nets have no parasitics until they are extracted again. Hold is repaired at every corner with
# setup checked, and scan_enable is left free so that shift paths are repaired too.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
size_clock_drivers 57.0 {sta::find_delays}
split_clock_nets 57.0 {}
repair_design
set test_enable [get_ports scan_enable]
unset_case_analysis $test_enable
repair_timing -hold -hold_margin 3 -max_buffer_percent 5
repair_timing -setup -repair_tns 100 -setup_margin 5
set_case_analysis 0 $test_enable

# Only new, resized and moved cells move: every other placed cell is locked while they are legalized.
# A split clock driver keeps its master but stands at the middle of its remaining loads.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
  if {[dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net on a new, resized or moved cell are routed again
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells new or changed cells, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc [stage_report 7_eco_drc.rpt] -output_maze [stage_report 7_eco_maze.log] -verbose 1
if {![design_is_routed]} {
  error "design has unrouted nets after the ECO"
}
global_connect

set after [extract_and_report eco_repaired]
write_db $::env(TOP_RESULT)
