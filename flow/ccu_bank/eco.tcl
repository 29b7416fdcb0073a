# ECO on the routed partition, sourced by the route stage in the router's own session

# A saved database is extracted in a session of its own, so that this session keeps the router's
# patches, and the timer reads the SPEF.
proc extract_and_report {stage database} {
  set spef $::env(BANK_DIR)/7_2_eco_$stage.spef
  exec -ignorestderr env EXTRACT_DATABASE=$database EXTRACT_RULES=$::env(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_SPEF=$spef \
    openroad -exit -no_init -log [file rootname $spef].log flow/common/extract.tcl > /dev/null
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
lassign [extract_and_report eco_routed $::env(BANK_DIR)/7_route.odb] worst_hold electrical
if {$worst_hold >= 0 && $electrical == 0} {
  puts "eco: hold met at every corner and no electrical miss, no change"
  save_stage $::env(BANK_DIR)/7_2_eco.odb
  return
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
save_stage $::env(BANK_DIR)/7_2_eco.odb
lassign [extract_and_report eco_repaired $::env(BANK_DIR)/7_2_eco.odb] worst_hold electrical
if {$worst_hold < 0} {
  file delete $::env(BANK_DIR)/7_2_eco.odb
  error [format "hold %.1f ps after the ECO" $worst_hold]
}
