# threshold-voltage swaps on the routed top
# The kit's three libraries draw each cell alike on every routing layer and differ only in the implant
# layers, so a swap keeps every wire and needs no routing.

proc vt_of {master} {
  if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} $master -> base vt]} {
    return ""
  }
  return $vt
}

proc swappable {inst} {
  set master [$inst getMaster]
  if {[vt_of [$master getName]] eq ""} {
    return 0
  }
  if {[cell_kind $master] ni {logic buffer}} {
    return 0
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
    return 0
  }
  return 1
}

# the same cell one step slower (direction 1) or faster (direction -1), or empty
proc vt_step {inst direction} {
  set name [[$inst getMaster] getName]
  regexp {^(.+_ASAP7_75t_)(SL|L|R)$} $name -> base vt
  set order {SL L R}
  set index [expr {[lsearch $order $vt] + $direction}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set cell [lindex [get_lib_cells -quiet */$base[lindex $order $index]] 0]
  if {$cell eq "" || [get_property $cell dont_use]} {
    return ""
  }
  return $cell
}

# the output pins on a path end's data path, which the clock network's pins are not
proc data_outputs {end} {
  set outputs {}
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] eq "output" && ![llength [get_property $pin clocks]]} {
      lappend outputs $pin
    }
  }
  return $outputs
}

# Setup through pin_name is raised to floor_ps by making the cells on its worst path faster, each
# keeping hold_floor_ps through itself. Returns 1 when the floor is reached.
proc speed_up_through {pin_name floor_ps hold_floor_ps} {
  set start [get_property [get_pins [string map {[ \\[ ] \\]} $pin_name]] slack_max]
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    if {[get_property $pin slack_max] >= $floor_ps} {
      puts "vt swap: setup through $pin_name from $start to [get_property $pin slack_max] ps in $attempt swaps"
      return 1
    }
    set end [lindex [find_timing_paths -path_delay max -corner slow -through $pin -endpoint_path_count 1] 0]
    if {$end eq ""} {
      return 0
    }
    set candidates {}
    foreach path_pin [data_outputs $end] {
      set inst [[sta::sta_to_db_pin $path_pin] getInst]
      if {![swappable $inst] || [vt_step $inst -1] eq ""} continue
      lappend candidates [list $inst [get_cells -of_objects $path_pin] [get_full_name $path_pin]]
    }
    set swapped 0
    foreach candidate $candidates {
      lassign $candidate inst cell candidate_pin
      set before [[$inst getMaster] getName]
      replace_cell $cell [vt_step $inst -1]
      if {[get_property [get_pins [string map {[ \\[ ] \\]} $candidate_pin]] slack_min] < $hold_floor_ps} {
        replace_cell $cell [lindex [get_lib_cells */$before] 0]
        continue
      }
      puts "vt swap: [$inst getName] from $before to [[$inst getMaster] getName] for setup"
      set swapped 1
      break
    }
    if {!$swapped} {
      puts "vt swap: setup through $pin_name from $start to [get_property $pin slack_max] ps, short of $floor_ps ps"
      return 0
    }
  }
  return [expr {[get_property [get_pins [string map {[ \\[ ] \\]} $pin_name]] slack_max] >= $floor_ps}]
}

# Each hold miss under margin_ps at any corner is repaired by slowing the cells on its worst path, from
# the endpoint back, while setup through the swapped cell keeps setup_floor_ps.
proc swap_for_hold {margin_ps setup_floor_ps} {
  set swaps 0
  set failed {}
  foreach corner {fast typical slow} {
    # the timer frees its path ends at the next search, so the endpoints are kept as pins
    set endpoints [lmap end [find_timing_paths -path_delay min -corner $corner -slack_max $margin_ps \
      -group_path_count 10000 -endpoint_path_count 1] {[$end vertex] pin}]
    foreach endpoint $endpoints {
      for {set attempt 0} {$attempt < 12} {incr attempt} {
        set end [lindex [find_timing_paths -path_delay min -corner $corner -to $endpoint -endpoint_path_count 1] 0]
        if {$end eq "" || [sta::time_sta_ui [$end slack]] >= $margin_ps} break
        set candidates {}
        foreach pin [data_outputs $end] {
          set inst [[sta::sta_to_db_pin $pin] getInst]
          if {![swappable $inst] || [vt_step $inst 1] eq ""} continue
          lappend candidates [list $inst [get_cells -of_objects $pin] [get_full_name $pin]]
        }
        set swapped 0
        foreach candidate $candidates {
          lassign $candidate inst cell pin_name
          set before [[$inst getMaster] getName]
          replace_cell $cell [vt_step $inst 1]
          set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
          if {[get_property $pin slack_max] < $setup_floor_ps} {
            # a cell whose setup is short for the swap is tried again once its setup path is faster
            set shortfall [expr {$setup_floor_ps - [get_property $pin slack_max]}]
            replace_cell $cell [lindex [get_lib_cells */$before] 0]
            set target [expr {[get_property [get_pins [string map {[ \\[ ] \\]} $pin_name]] slack_max] + $shortfall}]
            if {![speed_up_through $pin_name $target $margin_ps]} continue
            replace_cell $cell [vt_step $inst 1]
            if {[get_property [get_pins [string map {[ \\[ ] \\]} $pin_name]] slack_max] < $setup_floor_ps} {
              replace_cell $cell [lindex [get_lib_cells */$before] 0]
              continue
            }
          }
          puts "vt swap: [$inst getName] from $before to [[$inst getMaster] getName] for hold"
          incr swaps
          set swapped 1
          break
        }
        if {!$swapped} break
      }
      set end [lindex [find_timing_paths -path_delay min -corner $corner -to $endpoint -endpoint_path_count 1] 0]
      if {$end ne "" && [sta::time_sta_ui [$end slack]] < 0} {
        lappend failed [get_full_name $endpoint]
      }
    }
  }
  puts "vt swap: $swaps cells slowed for hold, [llength $failed] endpoints still missing hold"
  return $failed
}

# A driver over the slew limit is made one step faster while hold through it keeps hold_floor_ps.
proc swap_for_slew {report hold_floor_ps} {
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set swaps 0
  set drivers {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] == 1 && [get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $pin] != 1} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[dict exists $drivers [$inst getName]]} continue
    dict set drivers [$inst getName] 1
    if {![swappable $inst] || [vt_step $inst -1] eq ""} continue
    set cell [get_cells -of_objects $pin]
    set before [[$inst getMaster] getName]
    replace_cell $cell [vt_step $inst -1]
    if {[get_property $pin slack_min] < $hold_floor_ps} {
      replace_cell $cell [lindex [get_lib_cells */$before] 0]
      continue
    }
    puts "vt swap: [$inst getName] from $before to [[$inst getMaster] getName] for slew"
    incr swaps
  }
  puts "vt swap: $swaps cells made faster for slew"
  return $swaps
}
