# ECO on the routed top, sourced by the route stage in the router's own session

source flow/ccu_top/vt_swap.tcl
derate_partition_views 3

# A saved database is extracted in a session of its own, because extraction orders every routed net's
# wire in the database and drops the router's patches. The timer reads the SPEF.
proc extract_and_report {stage database} {
  set spef [file rootname $::env(TOP_RESULT)]_$stage.spef
  exec -ignorestderr env EXTRACT_DATABASE=$database EXTRACT_RULES=$::env(TOP_PLATFORM_DIR)/rcx_patterns.rules EXTRACT_SPEF=$spef \
    openroad -exit -no_init -log [file rootname $spef].log flow/common/extract.tcl > /dev/null
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
  return [report_eco $stage]
}

proc report_eco {stage} {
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

proc eco_misses {figures} {
  set misses [expr {[dict get $figures electrical] > 0}]
  foreach corner {slow typical fast} {
    lassign [dict get $figures $corner] wns tns hold slew
    if {$wns < 0 || $hold < 0} {
      set misses 1
    }
  }
  return $misses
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

proc move_far_sinks {} {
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
  return [expr {$moved_sinks + $removed_buffers}]
}

# data nets over the slew limit on the extracted wires
# The repair by slew judges a net on its Steiner estimate. In top run 14 it left the scan enable net
# that reaches six clock gates 80 um from its buffer at 97 ps of slew at the buffer and 332 ps at the
# gates (FF), against the kit's 320 ps. A buffer whose net still reads over the limit after the
# repairs gets a twin, and the two share the loads, as the clock drivers do.
proc split_slow_nets {stage} {
  set block [ord::get_db_block]
  report_check_types -max_slew -violators > [stage_report ${stage}_slew.rpt]
  set channel [open [stage_report ${stage}_slew.rpt]]
  set lines [split [read $channel] \n]
  close $channel
  set drivers {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      error "slew violation at $name, which names no pin"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [expr {[$iterm isOutputSignal] ? [$iterm getInst] : [clock_driver $iterm]}]
    if {$driver eq "" || [cell_kind [$driver getMaster]] ne "buffer"} {
      puts "eco: slew violation at $name, which no buffer drives, left to the repair"
      continue
    }
    dict set drivers [$driver getName] $driver
  }
  set split {}
  dict for {name driver} $drivers {
    set twin [split_clock_driver $driver]
    if {$twin ne ""} {
      [$block findNet $twin] setSigType SIGNAL
      lappend split $name
    }
  }
  puts "eco: [llength $split] nets over the slew limit split: $split"
}

# Rounds of repair and incremental route, each judged on a new extraction. A round's changes move the
# timing that the next round reads: in top run 13 the clock driver sizing and the routes laid again
# with it took 20 ps off one leaf buffer's delay at FF, after the hold repair of that round. The first
# round repairs any miss of setup, hold at every corner, the clock slew target and the electrical
# limits, and a second round follows for setup, hold and the electrical limits. A round routes the whole
# top again (over an hour), so the clock tree alone starts one only when it reads over 59 ps, 1 ps
# inside the limit, and a round started for another miss sizes the tree to 57 ps.
set database $::env(TOP_ROUTED)
set last_round 3
for {set round 1} {$round <= $last_round} {incr round} {
  # The parasitics source, once set, marks every net that a later edit touches, and a repair refuses
  # to start on marked nets (EST-0104). The placement estimate clears the marks, and the extraction
  # read after it replaces the estimate on every net.
  if {$round > 1} {
    estimate_parasitics -placement
  }
  set figures [extract_and_report eco_$round $database]
  set misses [eco_misses $figures]
  set clock_misses 0
  foreach corner {slow fast} {
    if {[lindex [dict get $figures $corner] 3] > 59.0} {
      set clock_misses 1
    }
  }

  # Misses of hold and slew are first repaired by threshold-voltage swaps, which route nothing. In top
  # run 18 the first extraction missed hold at 56 endpoints by up to 6.3 ps at FF and slew at one x1
  # gate, and the round of buffers and routing that followed took 80 minutes. Hold is swapped to 2 ps,
  # since the routes and so the extraction stay as they are.
  if {$misses} {
    set test_enable [get_ports scan_enable]
    unset_case_analysis $test_enable
    foreach pass {1 2} {
      report_check_types -max_slew -violators > [stage_report eco_${round}_swap_slew_$pass.rpt]
      swap_for_slew [stage_report eco_${round}_swap_slew_$pass.rpt] 2.0
    }
    swap_for_hold 2.0 5.0
    set_case_analysis 0 $test_enable
    set figures [report_eco eco_${round}_swap]
    set misses [eco_misses $figures]
  }
  if {$round == $last_round || !($misses || ($round == 1 && $clock_misses))} break

  # every cell's master and place, and every net's pins, before the repairs
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set connected {}
  foreach net [$block getNets] {
    dict set connected [$net getName] [net_terminals $net]
  }
  global_route -start_incremental

  # Clock drivers are sized, and split where sizing ends, while the routed tree is over 57 ps at SS.
  # These edits come in the first round only and before the parasitics source is set, so that their
  # nets keep the extracted wires, as the router leaves most of them, until the next extraction.
  if {$round == 1} {
    move_far_sinks
    size_clock_drivers 57.0 {sta::find_delays}
    split_clock_nets 57.0 {}
  }

  # Nets that the repairs change are estimated from their placement, and every other net keeps its
  # extracted parasitics. With no source set, a net split by a buffer kept its whole extracted wire.
  # Long wires are buffered at 150 um, as on the global routes. Hold is repaired at every corner with
  # setup checked, and scan_enable is left free so that shift paths are repaired too. The hold margin
  # is 5 ps because the route and extraction after the first round of top run 14 took up to 3.1 ps of
  # its 3 ps margin, and a second round of about an hour then followed. Setup is repaired only where it
  # is missed. Slow nets are split last, since a repair refuses nets changed outside it (EST-0104).
  est::set_parasitics_src placement
  repair_design -max_wire_length 150
  set test_enable [get_ports scan_enable]
  unset_case_analysis $test_enable
  # a hold repair that stops at its buffer limit keeps what it inserted
  if {[catch {repair_timing -hold -hold_margin 5 -setup_margin 5 -max_buffer_percent 5} message]} {
    puts "eco: hold repair stopped: $message"
  }
  if {[lindex [dict get $figures slow] 0] < 0} {
    repair_timing -setup -repair_tns 100 -setup_margin 5
  }
  set_case_analysis 0 $test_enable
  split_slow_nets eco_$round

  # Only new, resized and moved cells move: every other placed cell is locked while they are legalized.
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
  # cell.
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
  puts "eco round $round: $changed_cells new or changed cells, [dict size $touched] nets routed again"
  global_route -end_incremental

  detailed_route -output_drc [stage_report eco_${round}_drc.rpt] -output_maze [stage_report eco_${round}_maze.log] -verbose 1
  if {![design_is_routed]} {
    error "design has unrouted nets after ECO round $round"
  }
  global_connect

  # A split names its new net after its new driver, and the SPEF reader would take that net's nodes
  # for the driver's pins.
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
  set database [file rootname $::env(TOP_RESULT)]_round_$round.odb
  write_db $database
}
puts "eco: ended after [expr {$round - 1}] rounds of repair"
write_db $::env(TOP_RESULT)
