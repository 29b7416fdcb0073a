set kind $::env(READBACK_KIND)
set corner $::env(READBACK_CORNER)
set output $::env(READBACK_DIR)
set failures 0

proc summary {item reference value result} {
  global corner output failures
  if {$result eq "fail"} {
    incr failures
  }
  set line "readback view=timing item=$corner.$item reference=\"$reference\" view_value=\"$value\" result=$result"
  puts $line
  set file [open $output/summary_timing_$corner.txt a]
  puts $file $line
  close $file
}

# model against the partition-view and flat timing of the routed top
if {$kind eq "compare"} {
  foreach source {model partition flat} {
    set channel [open $output/slack_${source}_$corner.txt]
    while {[gets $channel line] >= 0} {
      lassign $line port setup hold reach
      set slacks($source,$port) [list $setup $hold]
      if {$source eq "partition"} {
        set reaches($port) $reach
      }
    }
    close $channel
  }
  if {![array size reaches]} {
    summary ports "ports of ccu_top" none fail
    exit 1
  }
  set tolerance $::env(READBACK_TOLERANCE)
  foreach reference {partition flat} {
    set worst {}
    set missing {}
    set hold_offset {}
    foreach port [lsort [array names reaches]] {
      if {![info exists slacks(model,$port)] || ![info exists slacks($reference,$port)]} {
        lappend missing $port
        continue
      }
      lassign $slacks(model,$port) model_setup model_hold
      lassign $slacks($reference,$port) reference_setup reference_hold
      set group $reaches($port)
      if {$reference eq "partition"} {
        set group all
      }
      foreach check {setup hold} model_value [list $model_setup $model_hold] reference_value [list $reference_setup $reference_hold] {
        if {($model_value eq "none") != ($reference_value eq "none")} {
          lappend missing "$port $check"
          continue
        }
        if {$model_value eq "none"} continue
        set difference [expr {abs($model_value - $reference_value)}]

        # the model's clock-to-output arcs hold the longest path only, so hold at an output is reported apart
        set key $group,$check
        if {$check eq "hold" && $reaches($port) ne "" && [string match *_out $reaches($port)]} {
          set key $group,output_hold
        }
        if {![dict exists $worst $key] || $difference > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $difference $port $reference_value $model_value]
        }
      }
    }
    summary ${reference}.ports_without_match {} [lrange $missing 0 9] [expr {[llength $missing] ? "fail" : "pass"}]
    foreach key [lsort [dict keys $worst]] {
      lassign [dict get $worst $key] difference port reference_value model_value
      lassign [split $key ,] group check
      set limit [dict get $tolerance $group]
      set result [expr {$difference <= $limit ? "pass" : "fail"}]
      set judged "tolerance $limit ps"
      if {$check eq "output_hold"} {
        set result info
        set judged "not judged"
      }
      summary $reference.$group.$check "$port $reference_value ps" \
        [format "%s ps, off by %.1f ps, %s" $model_value $difference $judged] $result
    }

    # worst slack through any port, outputs' hold aside
    foreach check {setup hold} index {0 1} {
      set worst_port {}
      foreach source [list $reference model] {
        set lowest {}
        foreach port [array names reaches] {
          set value [lindex $slacks($source,$port) $index]
          if {$value eq "none" || ($check eq "hold" && [string match *_out $reaches($port)])} continue
          if {$lowest eq "" || $value < [lindex $lowest 0]} {
            set lowest [list $value $port]
          }
        }
        dict set worst_port $source $lowest
      }
      summary $reference.worst_$check "[join [lreverse [dict get $worst_port $reference]]] ps" \
        "[join [lreverse [dict get $worst_port model]]] ps" info
    }
  }

  # clock insertion: the model's least minimum and greatest maximum clock tree path against the latencies
  # that the timer gives on the partition views, from which the model was written
  foreach source {model partition} {
    set channel [open $output/insertion_${source}_$corner.txt]
    while {[gets $channel line] >= 0} {
      lassign $line clock least greatest
      set insertion($source,$clock) [list $least $greatest]
    }
    close $channel
  }
  set limit [dict get $tolerance insertion]
  foreach clock {clk ring_clk} {
    if {![info exists insertion(model,$clock)] || ![info exists insertion(partition,$clock)]} {
      summary insertion.$clock "latency of $clock" "none" fail
      continue
    }
    foreach bound {min max} index {0 1} {
      set reference_value [lindex $insertion(partition,$clock) $index]
      set model_value [lindex $insertion(model,$clock) $index]
      set difference [expr {abs($model_value - $reference_value)}]
      summary insertion.$clock.$bound "$reference_value ps" \
        [format "%s ps, off by %.1f ps, tolerance %s ps" $model_value $difference $limit] \
        [expr {$difference <= $limit ? "pass" : "fail"}]
    }
  }
  exit [expr {$failures ? 1 : 0}]
}

# The model's clock tree paths, the least of the minimum's rise and fall and the greatest of the maximum's,
# read from the Liberty text, since the timer keeps them apart from the arcs that it times.
proc model_insertion {library clock} {
  set channel [open $library]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    return {}
  }
  set open [string first "\u007b" $text $start]
  set depth 1
  set end $open
  while {$depth > 0 && $end < [string length $text] - 1} {
    incr end
    set character [string index $text $end]
    if {$character eq "\u007b"} {
      incr depth
    } elseif {$character eq "\u007d"} {
      incr depth -1
    }
  }
  set block [string range $text $open $end]
  set values {min {} max {}}
  set group_pattern "timing_type *: *(min|max)_clock_tree_path(\[^\u007d\]*\u007d){3}"
  foreach {whole bound last} [regexp -all -inline $group_pattern $block] {
    foreach {match value} [regexp -all -inline {values\("([-0-9.eE]+)"\)} $whole] {
      dict lappend values $bound $value
    }
  }
  if {[llength [dict get $values min]] == 0 || [llength [dict get $values max]] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}[dict get $values min]] [tcl::mathfunc::max {*}[dict get $values max]]]
}

# the kit's tables carry timing groups on output pins, which OpenSTA reports by the thousand
suppress_msg 1212
foreach library $::env(READBACK_LIBS) {
  read_liberty $library
}
foreach netlist $::env(READBACK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(READBACK_TOP)

# parasitics, the partition's once for each instance
if {$kind ne "model"} {
  read_spef $::env(READBACK_TOP_SPEF)
}
if {$kind eq "flat"} {
  foreach bank [get_cells u_bank_*] {
    read_spef -path [get_full_name $bank] $::env(READBACK_BANK_SPEF)
  }
}

# Drivers without a load (clock tree dummy loads, a tie cell on an open net, unread inputs) carry no
# parasitics, so only loaded drivers count.
if {$kind ne "model"} {
  report_parasitic_annotation -report_unannotated > $output/annotation_${kind}_$corner.txt
  set channel [open $output/annotation_${kind}_$corner.txt]
  set unannotated {}
  while {[gets $channel line] >= 0} {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend unannotated $name
    }
  }
  close $channel
  summary spef.$kind.unannotated_loaded_drivers 0 "[llength $unannotated] [lindex $unannotated 0]" \
    [expr {[llength $unannotated] ? "fail" : "pass"}]
}

# constraints
# The model carries neither derates nor the port budgets' reference register, so every kind is timed with
# the port delays counted from the clock edge at the port and without derates.
read_sdc $::env(READBACK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# clock insertion, for the comparison with the model's clock tree paths
# The model's file is read as text. On the partition views the timer's latency report gives the least
# minimum and the greatest maximum latency of each clock over rise and fall, with the partition views' own
# clock tree paths counted in, as OpenSTA's model writer asks for them in its source.
if {$kind eq "model"} {
  set file [open $output/insertion_model_$corner.txt w]
  foreach clock {clk ring_clk} {
    set figures [model_insertion [lindex $::env(READBACK_LIBS) 0] $clock]
    if {$figures ne ""} {
      puts $file [concat $clock [lmap value $figures {format %.1f $value}]]
    }
  }
  close $file
}
if {$kind eq "partition"} {
  set file [open $output/insertion_partition_$corner.txt w]
  foreach clock {clk ring_clk} {
    set least {}
    set greatest {}
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -clock $clock
    set report [sta::redirect_string_end]
    foreach line [split $report \n] {
      if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> low high]} {
        if {$least eq "" || $low < $least} {
          set least $low
        }
        if {$greatest eq "" || $high > $greatest} {
          set greatest $high
        }
      }
    }
    if {$least ne ""} {
      puts $file [list $clock [format %.1f $least] [format %.1f $greatest]]
    }
  }
  close $file
}

# worst setup and hold slack through each port
# The partition-view session also notes whether a port's paths end or start in a partition.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set file [open $output/slack_${kind}_$corner.txt w]
foreach port [lsort [lmap object [get_ports *] {get_full_name $object}]] {
  set pin [get_ports $port]
  if {$port in $clock_ports} continue
  set direction [get_property $pin direction]
  set reach ""
  if {$kind eq "partition"} {
    if {$direction eq "input"} {
      set cells [get_fanout -from $pin -flat -endpoints_only -only_cells]
      set reach top_in
    } else {
      set cells [get_fanin -to $pin -flat -startpoints_only -only_cells]
      set reach top_out
    }
    foreach cell $cells {
      if {[string match u_bank_* [get_full_name $cell]]} {
        set reach partition_[lindex [split $reach _] 1]
        break
      }
    }
  }

  # an unread or constant input has no timing, though OpenSTA gives its pin a slack
  set net [get_nets -quiet $port]
  if {$direction eq "input" && ($net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0
                                || [sta::pin_case_logic_value [sta::find_pin $port]] ne "X")} {
    puts $file [list $port none none $reach]
    continue
  }
  set figures {}
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || abs($slack) > 1e6} {
      lappend figures none
    } else {
      lappend figures [format %.1f $slack]
    }
  }
  puts $file [concat $port $figures [list $reach]]
}
close $file
exit [expr {$failures ? 1 : 0}]
