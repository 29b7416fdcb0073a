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
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
  read_constraints $sdc
  source $::env(TOP_PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_wire_rc -clock -layer M5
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
