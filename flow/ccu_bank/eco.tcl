source flow/common/setup.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/settings.tcl
source flow/ccu_bank/corners.tcl

# three corners, so that hold is judged at TT as well as at FF
define_corners slow typical fast
foreach {corner libs} [list slow $::env(LIB_FILES) typical $::env(BANK_TYPICAL_LIBS) \
  fast [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(BANK_DIR)/7_route.odb
apply_dont_use
set ::clock_tree_built 1
read_constraints $::env(BANK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set clock_min_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set block [ord::get_db_block]

# The extracted parasitics reach the timer only through a SPEF file.
proc extract_and_report {stage} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(BANK_DIR)/7_2_eco_$stage.spef
  write_spef $spef
  set worst_hold 1e9
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
  foreach corner {slow typical fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "%s %s: WNS %.1f ps, hold %.1f ps" $stage $corner $setup $hold]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  report_check_types -max_slew -max_capacitance -violators > [stage_report ${stage}_electrical.rpt]
  set channel [open [stage_report ${stage}_electrical.rpt]]
  set electrical [string length [string trim [read $channel]]]
  close $channel
  return [list $worst_hold $electrical]
}

# A routed partition with hold met at every corner and no slew or capacitance miss is kept as it is.
lassign [extract_and_report eco_routed] worst_hold electrical
if {$worst_hold >= 0 && $electrical == 0} {
  puts "eco: hold met at every corner and no electrical miss, no change"
  file copy -force $::env(BANK_DIR)/7_route.odb $::env(BANK_DIR)/7_2_eco.odb
  exit
}

# repairs on the extracted parasitics, scan_enable free so that shift paths are repaired too
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_design
set test_enable [get_ports scan_enable]
unset_case_analysis $test_enable
repair_timing -hold -hold_margin 2 -max_buffer_percent 2
set_case_analysis 0 $test_enable

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
  if {[lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets on new, resized or moved cells are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc [stage_report 7_eco_drc.rpt] -output_maze [stage_report 7_eco_maze.log] -verbose 1
if {![design_is_routed]} {
  error "design has unrouted nets after the ECO"
}
global_connect
check_supplies $power_net $ground_net
lassign [extract_and_report eco_repaired] worst_hold electrical
if {$worst_hold < 0} {
  error [format "hold %.1f ps after the ECO" $worst_hold]
}
save_stage $::env(BANK_DIR)/7_2_eco.odb
