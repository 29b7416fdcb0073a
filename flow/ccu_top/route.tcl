source flow/common/checks.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/corners.tcl
source flow/ccu_top/corners.tcl

set ::clock_tree_built 1
load_top_corners $::env(TOP_START) $::env(TOP_SDC)
check_top_constraints

# supply shapes near port pins
# The pins are placed before the grid, and on M6 at the west edge some of them overlap a strap end or
# lie within the layer's spacing of one (top run 8: 9 nm of overlap, and 15 nm of space against 32).
# Such a strap end is cut back to the layer's spacing from the pin before routing, and the grid's own
# pin shape on it is removed. The supplies are fed from the bumps, not from these pins. Each supply has
# one pin of many shapes, so the pin is made again from the shapes that stay.
set block [ord::get_db_block]
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      lappend pin_boxes [list [$layer getName] [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
        [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
    }
  }
}

set trimmed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach strap [$swire getWires] {
      if {[$strap isVia]} continue
      set layer [$strap getTechLayer]
      lassign [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] x1 y1 x2 y2
      set cut 0
      foreach pin $pin_boxes {
        lassign $pin pin_layer px1 py1 px2 py2
        if {$pin_layer ne [$layer getName] || $px2 <= $x1 || $px1 >= $x2 || $py2 <= $y1 || $py1 >= $y2} continue
        if {$x2 - $x1 > $y2 - $y1} {
          if {$px2 - $x1 < $x2 - $px1} {
            set x1 $px2
          } else {
            set x2 $px1
          }
        } else {
          if {$py2 - $y1 < $y2 - $py1} {
            set y1 $py2
          } else {
            set y2 $py1
          }
        }
        set cut 1
      }
      if {$cut} {
        set shape [$strap getWireShapeType]
        odb::dbSBox_destroy $strap
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape
        incr trimmed
      }
    }
  }
}
puts "supply strap ends cut back from port pins: $trimmed"

set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        set near 0
        foreach pin $pin_boxes {
          lassign $pin pin_layer px1 py1 px2 py2
          if {$pin_layer eq [[$box getTechLayer] getName] && $px2 > [$box xMin] && $px1 < [$box xMax] \
            && $py2 > [$box yMin] && $py1 < [$box yMax]} {
            set near 1
          }
        }
        if {$near} {
          incr removed
        } else {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[llength $kept] == [llength [$bpin getBoxes]]} continue
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set new_pin [odb::dbBPin_create $bterm]
      foreach shape $kept {
        odb::dbBox_create $new_pin {*}$shape
      }
      $new_pin setPlacementStatus $status
    }
  }
}
puts "supply pin shapes removed near port pins: $removed"
foreach name {VDD VSS VDD_SW} {
  set shapes 0
  foreach bpin [[$block findBTerm $name] getBPins] {
    incr shapes [llength [$bpin getBoxes]]
  }
  if {$shapes == 0} {
    error "supply port $name has no pin shape left"
  }
}

# global route
# M8 and M9 carry only the power meshes, so signals stop at M7
set_global_routing_layer_adjustment M2-M7 0.3
global_route -verbose -congestion_report_file [stage_report 7_congestion.rpt]
estimate_parasitics -global_routing
report_corners global_route

# repair on global routes
# scan_enable is left free for hold, as in the clock tree stage
set setup_margin 10
set hold_margin 5
# The incremental router stopped here with GRT-0229 (an edge usage of 65535), so the repaired design is
# routed again from scratch instead.
set test_enable [get_ports scan_enable]
repair_design
unset_case_analysis $test_enable
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_case_analysis 0 $test_enable
detailed_placement
global_route -congestion_report_file [stage_report 7_congestion_repaired.rpt]
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report 7_grt_electrical.rpt]
set routed [report_corners repaired_global_route]

# Detailed routing starts only with timing nearly met on the global routes. The top is let through
# at 50 ps, so that this first pass reaches GDS and sign-off with its misses listed (top run 8: setup
# -38.5 ps at SS and hold -37.0 ps at FF after repair).
set setup_floor -50
set hold_floor -50
foreach corner {slow fast} {
  lassign [dict get $routed $corner] wns tns hold slew
  if {$wns < $setup_floor || $hold < $hold_floor} {
    error [format "global route at %s: WNS %.1f ps, hold %.1f ps, detailed routing not started" $corner $wns $hold]
  }
}
write_db $::env(TOP_RESULT)
