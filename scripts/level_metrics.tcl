set design $::env(LEVEL_DESIGN)
set reports $::env(LEVEL_REPORTS)
file mkdir $reports
set failures 0

proc summary {group fields} {
  global design reports
  set line "level_metrics level=$design group=$group [join $fields]"
  puts $line
  set file [open $reports/summary.txt a]
  puts $file $line
  close $file
}

proc fail {group reason} {
  global failures
  incr failures
  summary $group [list result=fail "reason=\"$reason\""]
}

# inputs
set inputs [list $::env(LEVEL_DATABASE)]
if {[info exists ::env(LEVEL_SDC)]} {
  lappend inputs $::env(LEVEL_SPEF) $::env(LEVEL_SDC)
  foreach corner {SS FF} {
    if {![llength $::env(LEVEL_LIBS_$corner)]} {
      fail inputs "no Liberty files for $corner"
    }
    lappend inputs {*}$::env(LEVEL_LIBS_$corner)
  }
}
foreach input $inputs {
  if {![file exists $input]} {
    fail inputs "missing $input"
  }
}
if {$failures} {
  exit 1
}

# corners, for a level timed here
set corners {}
if {[info exists ::env(LEVEL_SDC)]} {
  set corners {SS FF}
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env(LEVEL_LIBS_$corner) {
      read_liberty -corner $corner $library
    }
  }
}

read_db $::env(LEVEL_DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  fail database "$::env(LEVEL_DATABASE) holds [$block getName], not $design"
  exit 1
}

# areas and cell counts by kind
# Fill and decap cells (CORE SPACER) and taps (CORE WELLTAP) carry no logic, and their flavour follows
# their neighbours or the kit's single tap cell, so the flavour share counts logic cells only.
set area {cells 0.0 taps 0.0 fill 0.0 macros 0.0}
set count {cells 0 taps 0 fill 0 macros 0}
set flavours {L 0 R 0 SL 0 other 0}
set physical_flavours {L 0 R 0 SL 0 other 0}
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set kind macros
    if {[$master getName] eq "ccu_bank"} {
      incr partitions
    }
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[string match CORE* $type]} {
    set kind cells
  } else {
    fail cells "[$inst getName] is a $type cell"
    continue
  }
  dict set area $kind [expr {[dict get $area $kind] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr count $kind
  if {$kind eq "macros"} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    set flavour other
  }
  dict incr physical_flavours $flavour
  if {$kind eq "cells"} {
    dict incr flavours $flavour
  }
}

# utilization
# standard cells, taps and macros over the core, as the flow and sign-off count it
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
summary utilization [list [format "core_um2=%.1f cells_um2=%.1f taps_um2=%.1f macros_um2=%.1f fill_um2=%.1f utilization_pct=%.2f" \
  $core_area [dict get $area cells] [dict get $area taps] [dict get $area macros] [dict get $area fill] \
  [expr {100.0 * $used / $core_area}]]]

# threshold flavours
set cells [dict get $count cells]
set slvt_pct [expr {$cells ? 100.0 * [dict get $flavours SL] / $cells : 0.0}]
set all_cells [expr {$cells + [dict get $count taps] + [dict get $count fill]}]
set result [expr {$cells && $slvt_pct <= 35.0 ? "pass" : "fail"}]
if {$result eq "fail"} {
  incr failures
}
summary flavours [list cells=$cells lvt=[dict get $flavours L] rvt=[dict get $flavours R] slvt=[dict get $flavours SL] \
  other=[dict get $flavours other] [format "slvt_pct=%.2f" $slvt_pct] taps=[dict get $count taps] \
  fill=[dict get $count fill] [format "slvt_pct_with_physical=%.2f" \
    [expr {100.0 * [dict get $physical_flavours SL] / max($all_cells, 1)}]] macros=[dict get $count macros] \
  limit_pct=35 result=$result]

# the whole design, from the partition's own figures
if {[info exists ::env(LEVEL_PARTITION_SUMMARY)]} {
  set partition_cells ""
  if {[file exists $::env(LEVEL_PARTITION_SUMMARY)]} {
    set file [open $::env(LEVEL_PARTITION_SUMMARY)]
    foreach line [split [read $file] \n] {
      if {[regexp {group=flavours cells=(\d+) .* slvt=(\d+) } $line -> partition_cells partition_slvt]} break
    }
    close $file
  }
  if {$partition_cells eq ""} {
    fail design "no partition figures in $::env(LEVEL_PARTITION_SUMMARY)"
  } else {
    set total [expr {$cells + $partitions * $partition_cells}]
    set total_slvt [expr {[dict get $flavours SL] + $partitions * $partition_slvt}]
    set total_pct [expr {100.0 * $total_slvt / $total}]
    set result [expr {$total_pct <= 35.0 ? "pass" : "fail"}]
    if {$result eq "fail"} {
      incr failures
    }
    summary design [list partitions=$partitions cells=$total slvt=$total_slvt [format "slvt_pct=%.2f" $total_pct] \
      limit_pct=35 result=$result]
  }
}

# clock latency
# The latency of a register is the midpoint of its early and late clock arrival at the active edge of
# one corner, as the port budgets count it.
proc active_transition {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set transition ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $transition
}

proc latency {pin corner} {
  set transition [active_transition $pin]
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> scene clock mark]} continue
      if {$scene ne $corner} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    }
    $paths finish
  }
  if {![llength $times]} {
    return {}
  }
  set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
  return [list $clock [sta::time_sta_ui $middle]]
}

# port registers of a level timed here
if {[llength $corners]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(LEVEL_SPEF)
  }
  report_parasitic_annotation -report_unannotated > $reports/annotation.txt
  set annotation [open $reports/annotation.txt]
  set listed -1
  set unannotated 0
  while {[gets $annotation line] >= 0} {
    if {[regexp {unannotated drivers} $line]} {
      set listed 0
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $listed < 0} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr unannotated
    }
  }
  close $annotation
  if {$listed < 0 || $unannotated} {
    fail annotation "$unannotated loaded nets without parasitics in $::env(LEVEL_SPEF)"
  } else {
    summary annotation [list unannotated=0 result=pass]
  }

  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $reports/constraints.sdc

  # arrivals, which the path iterators below do not search for themselves
  sta::redirect_file_begin $reports/slack.txt
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  sta::redirect_file_end

  # ports with a port budget, from the SDC as read
  set budgeted {input {} output {}}
  set constraints [open $reports/constraints.sdc]
  while {[gets $constraints line] >= 0} {
    if {[regexp {^set_(input|output)_delay .* \[get_ports \{(.+)\}\]$} $line -> direction ports]} {
      dict lappend budgeted $direction {*}$ports
    }
  }
  close $constraints
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set registers [get_full_name [$pin instance]] $pin
  }
  set reached {}
  if {[llength [dict get $budgeted input]]} {
    set reached [get_fanout -from [get_ports [dict get $budgeted input]] -flat -only_cells -endpoints_only]
  }
  if {[llength [dict get $budgeted output]]} {
    lappend reached {*}[get_fanin -to [get_ports [dict get $budgeted output]] -flat -only_cells -startpoints_only]
  }
  set port_pins {}
  foreach inst $reached {
    set name [get_full_name $inst]
    if {[dict exists $registers $name]} {
      dict set port_pins $name [dict get $registers $name]
    }
  }
  if {![dict size $port_pins]} {
    fail clock_ports "no port registers found"
  }
  foreach corner $corners {
    set found {}
    foreach pin [dict values $port_pins] {
      set measured [latency $pin $corner]
      if {[llength $measured]} {
        dict lappend found {*}$measured
      }
    }
    if {![dict size $found]} {
      fail clock_ports "no clock arrival at the port registers at $corner"
    }
    dict for {clock values} $found {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set lowest [tcl::mathfunc::min {*}$values]
      set highest [tcl::mathfunc::max {*}$values]
      set deviation [expr {max($highest - $mean, $mean - $lowest)}]
      set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
      summary clock_ports_$clock [list corner=$corner registers=[llength $values] \
        [format "min_ps=%.1f mean_ps=%.1f max_ps=%.1f skew_ps=%.1f deviation_ps=%.1f deviation_pct=%.2f" \
          $lowest $mean $highest [expr {$highest - $lowest}] $deviation [expr {100.0 * $deviation / $period}]]]
    }
  }
}

# port registers and boundaries of a level timed flat
if {[info exists ::env(LEVEL_FLAT_SUMMARY)]} {
  set found {}
  if {[file exists $::env(LEVEL_FLAT_SUMMARY)]} {
    set file [open $::env(LEVEL_FLAT_SUMMARY)]
    foreach line [split [read $file] \n] {
      if {[regexp "^flat_timing mode=$::env(LEVEL_FLAT_MODE) corner=(\\S+) group=(clock_\\S+) (.*)$" $line -> corner group fields]} {
        summary $group [concat corner=$corner $fields source=flat_timing]
        dict incr found $corner
      }
    }
    close $file
  }
  foreach corner {SS FF} {
    if {![dict exists $found $corner]} {
      fail clock_ports "no clock figures for mode $::env(LEVEL_FLAT_MODE) at $corner in $::env(LEVEL_FLAT_SUMMARY)"
    }
  }
}

if {$failures} {
  puts "level_metrics level=$design failures=$failures"
  exit 1
}
