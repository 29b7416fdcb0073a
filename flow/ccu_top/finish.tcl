source flow/common/checks.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/corners.tcl
source flow/ccu_top/corners.tcl

set ::clock_tree_built 1
load_top_corners $::env(TOP_START) $::env(TOP_SDC)

# Nets that share a name with an instance, such as the partition clock trunk's, are renamed, since
# Verilog readers reject a cell and a signal of one name.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# supply straps that reach a port pin
# The pins are placed before the grid, and three of them overlapped the end of an M6 strap at the die
# edge by 9 nm (top run 8). Such a strap end is cut back to the layer's spacing from the pin.
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
      set spacing [$layer getSpacing]
      lassign [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] x1 y1 x2 y2
      set cut 0
      foreach pin $pin_boxes {
        lassign $pin pin_layer px1 py1 px2 py2
        if {$pin_layer ne [$layer getName] || $px2 <= $x1 || $px1 >= $x2 || $py2 <= $y1 || $py1 >= $y2} continue
        if {$x2 - $x1 > $y2 - $y1} {
          if {$px2 - $x1 < $x2 - $px1} {
            set x1 [expr {$px2 + $spacing}]
          } else {
            set x2 [expr {$px1 - $spacing}]
          }
        } else {
          if {$py2 - $y1 < $y2 - $py1} {
            set y1 [expr {$py2 + $spacing}]
          } else {
            set y2 [expr {$py1 - $spacing}]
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

# The grid's own pins at the die edge, on the strap ends, go where they overlap a signal pin. The
# supplies are fed from the bumps, not from these pins.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set overlap 0
      foreach box [$bpin getBoxes] {
        foreach pin $pin_boxes {
          lassign $pin pin_layer px1 py1 px2 py2
          if {$pin_layer eq [[$box getTechLayer] getName] && $px2 > [$box xMin] && $px1 < [$box xMax] \
            && $py2 > [$box yMin] && $py1 < [$box yMax]} {
            set overlap 1
          }
        }
      }
      if {$overlap} {
        odb::dbBPin_destroy $bpin
        incr removed
      }
    }
  }
}
puts "supply pins removed from port pins: $removed"

# fill in the spine rows
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# database, DEF and netlist
# these are written ahead of extraction, which drops the router's patches
write_db $::env(TOP_RESULT)
write_def $::env(TOP_DIR)/8_final.def
write_verilog -remove_cells $fill_cells $::env(TOP_DIR)/8_final.v

# extraction and reports
extract_parasitics -ext_model_file $::env(TOP_PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_DIR)/8_final.spef
read_spef $::env(TOP_DIR)/8_final.spef
report_top_paths 8_final
report_clock_skew -digits 1 > [stage_report 8_final_skew.rpt]
report_corners final
set mix [report_cell_mix]
report_design_area

# stream setup
# KLayout reads the LEFs named in the technology file relative to the DEF's folder.
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::env(TOP_PLATFORM_DIR)/KLayout/asap7.lyt --output $::env(TOP_DIR)/klayout.lyt \
  --lef-files {*}$::env(TOP_LEFS) --reference-dir $::env(TOP_DIR)
