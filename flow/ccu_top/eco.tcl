# ECO on the routed top, sourced by the route stage in the router's own session

# A saved database is extracted in a session of its own, so that this session keeps the router's
# patches, and the timer reads the SPEF.
proc extract_and_report {stage database} {
  set spef [file rootname $::env(TOP_RESULT)]_$stage.spef
  exec -ignorestderr env EXTRACT_DATABASE=$database EXTRACT_RULES=$::env(TOP_PLATFORM_DIR)/rcx_patterns.rules EXTRACT_SPEF=$spef \
    openroad -exit -no_init -log [file rootname $spef].log flow/common/extract.tcl > /dev/null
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

# the pins on each net, by instance and pin name
proc net_terminals {net} {
  set terminals [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend terminals [$bterm getName]
  }
  return [lsort $terminals]
}

# far clock sinks
# The tree builder left a few registers far from their leaf buffer, and the tree stage's wire length
# repair then put buffers in series ahead of them. In top run 11b u_front.u_ingress.port_event[64] sat
# 64 um from its leaf behind two such buffers and was clocked 82 ps after the mean of the port
# registers. Each register behind a repair buffer moves to the nearest leaf net of its own tree, and
# repair buffers left without loads are removed.
proc repair_buffer {inst} {
  regexp {^(wire|max_length)[0-9]+$} [$inst getName]
}
proc tree_root {inst} {
  while {$inst ne "" && [cell_kind [$inst getMaster]] eq "buffer"} {
    set inst [clock_driver [$inst findITerm A]]
  }
  return [expr {$inst eq "" ? "clk" : [$inst getName]}]
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set leaves {}
set far_sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[cell_kind [[$iterm getInst] getMaster]] ne "flip_flop"} continue
  set driver [clock_driver $iterm]
  if {$driver eq "" || [cell_kind [$driver getMaster]] ne "buffer"} continue
  if {[repair_buffer $driver]} {
    lappend far_sinks $iterm
  } else {
    dict set leaves [tree_root $driver] [$driver getName] $driver
  }
}

# extracted routed design
# A routed top that meets setup, hold at every corner, the clock slew target and the electrical
# limits, with no register behind a repair buffer, is kept as it is.
set before [extract_and_report eco_routed $::env(TOP_ROUTED)]
set clean [expr {[dict get $before electrical] == 0 && [llength $far_sinks] == 0}]
foreach corner {slow typical fast} {
  lassign [dict get $before $corner] wns tns hold slew
  if {$wns < 0 || $hold < 0 || $slew > 57.0} {
    set clean 0
  }
}
if {$clean} {
  puts "eco: timing, clock slew and electrical limits met, no change"
  write_db $::env(TOP_RESULT)
  return
}

# every cell's master and place, and every net's pins, before the repairs
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set connected {}
foreach net [$block getNets] {
  dict set connected [$net getName] [net_terminals $net]
}

# The global router follows every change from here on.
global_route -start_incremental

# far clock sinks moved
set moved_sinks 0
set chain_buffers {}
foreach iterm $far_sinks {
  set driver [clock_driver $iterm]
  set root [tree_root $driver]
  if {![dict exists $leaves $root]} continue
  while {$driver ne "" && [repair_buffer $driver]} {
    dict set chain_buffers [$driver getName] $driver
    set driver [clock_driver [$driver findITerm A]]
  }
  set register [$iterm getInst]
  set nearest ""
  dict for {name leaf} [dict get $leaves $root] {
    if {$nearest eq "" || [distance $register $leaf] < [distance $register $nearest]} {
      set nearest $leaf
    }
  }
  $iterm disconnect
  $iterm connect [[$nearest findITerm Y] getNet]
  incr moved_sinks
}
set removed_buffers 0
set removing 1
while {$removing} {
  set removing 0
  dict for {name inst} $chain_buffers {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    dict unset chain_buffers $name
    incr removed_buffers
    set removing 1
    break
  }
}
puts "eco: $moved_sinks registers moved off repair buffers to their tree's nearest leaf, $removed_buffers buffers removed"

# repairs on the extracted parasitics
# Clock drivers are sized, and split where sizing ends, while the routed tree is over 57 ps at SS.
# Split nets have no parasitics until they are extracted again. Hold is repaired at every corner with
# setup checked, and scan_enable is left free so that shift paths are repaired too. Setup is repaired
# only where it is missed, because each of its moves routes nets again.
size_clock_drivers 57.0 {sta::find_delays}
split_clock_nets 57.0 {}
repair_design
set test_enable [get_ports scan_enable]
unset_case_analysis $test_enable
# A hold repair that stops at its buffer limit keeps what it inserted, and the layout is finished
# with it, since the routed database cannot be routed again incrementally in a later session.
if {[catch {repair_timing -hold -hold_margin 3 -setup_margin 5 -max_buffer_percent 5} message]} {
  puts "eco: hold repair stopped: $message"
}
if {[lindex [dict get $before slow] 0] < 0} {
  repair_timing -setup -repair_tns 100 -setup_margin 5
}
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

# Wires are removed from every net whose pins changed, and from every net on a new, resized or moved
# cell, so that the router lays them again.
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $connected $name] || [dict get $connected $name] ne [net_terminals $net]} {
    dict set touched $name $net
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

# A split names its new net after its new driver, and the SPEF reader would take that net's nodes
# for the driver's pins, as in the route stage.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
write_db $::env(TOP_RESULT)
set after [extract_and_report eco_repaired $::env(TOP_RESULT)]
