# slow and fast corners, the partitions by their timing views
proc load_top_corners {odb sdc} {
  source $::env(TOP_PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(TOP_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $odb
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* AO221x1_ASAP7*}
  read_constraints $sdc
  source $::env(TOP_PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_wire_rc -clock -layer M5

  # a free site each side of every cell, and two for scan flip-flops, for pin access on M1 and M2
  set_placement_padding -global -left 1 -right 1
  set_placement_padding -masters {SDFH*} -left 2 -right 2
}

proc stage_report {name} {
  file mkdir $::env(TOP_REPORTS)
  return [file join $::env(TOP_REPORTS) $name]
}

proc report_top_paths {stage} {
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > [stage_report ${stage}_setup_$corner.rpt]
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
      -digits 1 > [stage_report ${stage}_hold_$corner.rpt]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report ${stage}_electrical.rpt]
}

# The resets are bounded by set_max_delay from their ports and carry no input delay, so the
# missing-input-delay check reads every other input only.
proc check_top_constraints {} {
  set report [stage_report check_setup.rpt]
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops \
    -generated_clocks > $report
  check_setup -verbose -no_input_delay >> $report
  set channel [open $report]
  set lines {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line in {{} rst_n ring_rst_n {Warning: There are 2 input ports missing set_input_delay.}}} continue
    lappend lines $line
  }
  close $channel
  if {[llength $lines]} {
    puts [join $lines \n]
    error "check_setup found unconstrained or unclocked logic, see $report"
  }
  puts "check_setup: clean but for the reset inputs"
}

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return ""
}

# clock drivers sized up one step a round while their loads see more than target_ps at SS
proc size_clock_drivers {target_ps refresh} {
  # the port buffers that repair puts on the clock inputs are sized too, in any flavour
  set steps_by_family {}
  foreach flavour {L R SL} {
    lappend steps_by_family [lmap drive {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {string cat BUFx $drive _ASAP7_75t_ $flavour}]
    lappend steps_by_family [lmap drive {1 2 3 4 5} {string cat ICGx $drive _ASAP7_75t_ $flavour}]
  }
  set scenes [list [sta::find_scene slow]]
  for {set round 1} {$round <= 4} {incr round} {
    set drivers {}
    foreach name [clock_network_pins clk] {
      set pin [get_pins $name]
      if {[get_property $pin direction] ne "input"} continue
      set slew 0.0
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
        }
      }
      if {$slew <= $target_ps} continue
      set driver [clock_driver [sta::sta_to_db_pin $pin]]
      if {$driver ne ""} {
        dict set drivers [$driver getName] [[$driver getMaster] getName]
      }
    }
    set sized 0
    set at_largest {}
    dict for {name master} $drivers {
      set next ""
      foreach steps $steps_by_family {
        set index [lsearch -exact $steps $master]
        if {$index >= 0 && $index < [llength $steps] - 1} {
          set next [lindex $steps [expr {$index + 1}]]
        }
      }
      if {$next eq ""} {
        lappend at_largest "$name ($master)"
        continue
      }
      replace_cell $name $next
      incr sized
    }
    uplevel #0 $refresh
    lassign [clock_slew clk slow] slew slew_pin
    puts [format "clock sizing round %d: %d drivers sized, worst slew %.1f ps at %s" $round $sized $slew $slew_pin]
    if {[llength $at_largest]} {
      puts "clock drivers at their largest size over the target: [join $at_largest {, }]"
    }
    if {$sized == 0} break
  }
}

# Hold from the partitions is judged against arcs 5% earlier than the SDC's derate. The partition's
# view has one clock-to-output arc, from the late arrival, and flat timing read hold from the partition
# outputs 5 to 7 ps worse at FF and 10 to 15 ps worse at SS than the view of bank run 11 did.
proc derate_partition_views {corners} {
  set partition_views [get_lib_cells */ccu_bank]
  if {[llength $partition_views] != $corners} {
    error "partition views found at [llength $partition_views] corners, not $corners"
  }
  set_timing_derate -cell_delay -early 0.90 $partition_views
}
