# pins on the west and east edges of the spine only
proc place_top_pins {spine_bottom spine_top} {
  set west {clk ring_clk rst_n ring_rst_n scan_enable scan_mode s_axis_tvalid s_axis_tready s_axis_tdata[*] ring_in_valid ring_in_data[*]}
  set east {egress_valid egress_ready egress_data[*] ring_out_valid ring_out_data[*]}

  # bank chains leave on the side of their column, top chains 16 and 17 and the ring chain 20 on the west, 18 and 19 on the east
  foreach chain {0 1 2 3 8 9 10 11 16 17 20} {
    lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  foreach chain {4 5 6 7 12 13 14 15 18 19} {
    lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
  }

  # tracks beside the supply straps
  # The M6 straps run out to both die edges, and a pin within a strap's spacing, or a wire leaving
  # it on the next track, breaks the layer's spacing (top run 9: four M6 markers at the west edge).
  # Each strap end at an edge closes its height plus twice the layer's spacing and pitch to pins.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set excluded {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[$layer getName] ni {M4 M6}} continue
        set keep_out [expr {2 * [$layer getSpacing] + [$layer getPitchY]}]
        set low [expr {([$box yMin] - $keep_out) / double($dbu)}]
        set high [expr {([$box yMax] + $keep_out) / double($dbu)}]
        if {$high < $spine_bottom || $low > $spine_top} continue
        if {[$box xMin] <= [$die xMin]} {
          lappend excluded [format "left:%.3f-%.3f" $low $high]
        }
        if {[$box xMax] >= [$die xMax]} {
          lappend excluded [format "right:%.3f-%.3f" $low $high]
        }
      }
    }
  }

  set region "$spine_bottom-$spine_top"
  set_io_pin_constraint -pin_names [get_ports $west] -region left:$region
  set_io_pin_constraint -pin_names [get_ports $east] -region right:$region
  set excluded [lsort -unique $excluded]
  set exclude_args {}
  foreach interval $excluded {
    lappend exclude_args -exclude $interval
  }
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.192 {*}$exclude_args

  # no pin within a supply shape's spacing on its layer
  set edge_shapes {}
  set reach [expr {2 * $dbu}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[$box xMin] < [$die xMin] + $reach || [$box xMax] > [$die xMax] - $reach} {
          lappend edge_shapes $box
        }
      }
    }
  }
  set crowded {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set layer [$pin_box getTechLayer]
        set spacing [$layer getSpacing]
        foreach box $edge_shapes {
          if {[$box getTechLayer] ne $layer} continue
          if {[$box xMin] < [$pin_box xMax] + $spacing && [$box xMax] > [$pin_box xMin] - $spacing
            && [$box yMin] < [$pin_box yMax] + $spacing && [$box yMax] > [$pin_box yMin] - $spacing} {
            lappend crowded [$bterm getName]
          }
        }
      }
    }
  }
  if {[llength $crowded]} {
    error "port pins within a supply shape's spacing: [lsort -unique $crowded]"
  }
  puts "port pins: [llength $excluded] strap bands excluded at the edges, none within a supply shape's spacing"
}

# spine edges between the partition rows, as the floorplan gave them to the pin constraints
proc spine_edges {} {
  set block [ord::get_db_block]
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set bottom 0
  set top [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set bottom [expr {max($bottom, [$box yMax])}]
    } else {
      set top [expr {min($top, [$box yMin])}]
    }
  }
  return [list [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]
}
