# clock nets split where sizing ends
# A clock driver at its largest size whose loads still see more than target_ps at SS gets a twin of the
# same master and inputs, and the two share the loads, divided at the median along the loads' wider
# spread. In top run 11 one BUFx24 fed 20 leaf buffers over 35 by 20 um, and on the global routes the
# farthest read 80 ps of slew at SS. Each split is followed by sizing again, since the twin loads the
# net above it. Slews are read after sta::find_delays, since a vertex's slew is not brought up to
# date by a netlist change. A driver is split once a call, because on extracted parasitics its net
# keeps the old wire until it is extracted again.
proc split_clock_nets {target_ps refresh} {
  set done {}
  for {set round 1} {$round <= 3} {incr round} {
    uplevel #0 $refresh
    sta::find_delays
    set drivers {}
    set scenes [list [sta::find_scene slow]]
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
      if {$driver ne "" && [cell_kind [$driver getMaster]] eq "buffer" && ![dict exists $done [$driver getName]]} {
        dict set drivers [$driver getName] $driver
      }
    }
    set split 0
    dict for {name driver} $drivers {
      set twin [split_clock_driver $driver]
      if {$twin ne ""} {
        dict set done $name 1
        dict set done $twin 1
        incr split
      }
    }
    if {$split == 0} break
    size_clock_drivers $target_ps "$refresh; sta::find_delays"
    lassign [clock_slew clk slow] slew slew_pin
    puts [format "clock split round %d: %d drivers split, worst slew %.1f ps at %s" $round $split $slew $slew_pin]
  }
}

proc split_clock_driver {driver} {
  set block [ord::get_db_block]
  set output [$driver findITerm Y]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  # a driver of a few loads is slow for its wire, which a twin does not shorten
  if {[llength $loads] < 4} {
    return ""
  }
  set by_x [lsort -integer -index 1 $loads]
  set by_y [lsort -integer -index 2 $loads]
  set spread_x [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
  set spread_y [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
  set loads [expr {$spread_x >= $spread_y ? $by_x : $by_y}]
  set half [expr {[llength $loads] / 2}]

  set index 1
  while {[$block findInst "[$driver getName]_twin_$index"] ne "NULL" || [$block findNet "[$driver getName]_twin_$index"] ne "NULL"} {
    incr index
  }
  set twin [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_twin_$index"]
  set twin_net [odb::dbNet_create $block "[$driver getName]_twin_$index"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach load [lrange $loads $half end] {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $twin_net
  }

  # each driver stands at the middle of its own loads
  foreach inst [list $driver $twin] group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $inst setPlacementStatus PLACED
  }
  return [$twin getName]
}
