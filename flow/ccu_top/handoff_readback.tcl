set step $::env(READBACK_STEP)
set output $::env(READBACK_DIR)
set failures 0

proc summary {view item reference value result} {
  set line "readback view=$view item=$item reference=\"$reference\" view_value=\"$value\" result=$result"
  puts $line
  set file [open $::output/summary_$::step.txt a]
  puts $file $line
  close $file
}

proc judge {view item reference value} {
  if {$reference eq $value} {
    summary $view $item $reference $value pass
  } else {
    incr ::failures
    summary $view $item $reference $value fail
  }
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc is_fill {name} {
  return [regexp {^(DECAPx|FILLER)} $name]
}

proc side {box width height} {
  lassign $box x0 y0 x1 y1
  if {$x0 == 0} {return west}
  if {$x1 == $width} {return east}
  if {$y0 == 0} {return south}
  if {$y1 == $height} {return north}
  return inside
}

proc master_counts {block} {
  set counts {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_fill $master]} {
      dict incr counts $master
    }
  }
  return [lsort -stride 2 -index 0 $counts]
}

# reference figures of a routed database
if {$step eq "reference"} {
  read_db $::env(READBACK_DATABASE)
  set block [ord::get_db_block]
  set design [$block getName]
  set die [box_microns [$block getDieArea]]
  set ports {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[box_microns $box]]
      }
    }
    dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
  }
  set file [open $output/reference_$design.tcl w]
  puts $file [list set reference($design,die) $die]
  puts $file [list set reference($design,ports) $ports]
  puts $file [list set reference($design,instances) [master_counts $block]]
  close $file
  exit
}

source $::env(READBACK_REFERENCE)
foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}

# netlist linked on the kit's cells and the partition's abstract
if {$step eq "netlist"} {
  set design $::env(READBACK_DESIGN)
  read_verilog $::env(READBACK_NETLIST)
  if {[catch {link_design $design} message]} {
    judge netlist $design.link linked $message
    exit 1
  }
  judge netlist $design.link linked linked
  set block [ord::get_db_block]
  set counts [master_counts $block]
  set reference_counts $reference($design,instances)
  judge netlist $design.instances [tcl::mathop::+ {*}[dict values $reference_counts]] [tcl::mathop::+ {*}[dict values $counts]]
  set differing {}
  foreach master [lsort -unique [concat [dict keys $counts] [dict keys $reference_counts]]] {
    set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    set want [expr {[dict exists $reference_counts $master] ? [dict get $reference_counts $master] : 0}]
    if {$have != $want} {
      lappend differing "$master:$want:$have"
    }
  }
  judge netlist $design.masters_differing {} $differing
  set signal_ports {}
  dict for {name port} $reference($design,ports) {
    if {[lindex $port 1] ni {POWER GROUND}} {
      lappend signal_ports "$name:[lindex $port 0]"
    }
  }
  set netlist_ports {}
  foreach bterm [$block getBTerms] {
    lappend netlist_ports "[$bterm getName]:[$bterm getIoType]"
  }
  judge netlist $design.ports [llength $signal_ports] [llength $netlist_ports]
  set differing {}
  foreach port $signal_ports {
    if {$port ni $netlist_ports} {
      lappend differing "missing $port"
    }
  }
  foreach port $netlist_ports {
    if {$port ni $signal_ports} {
      lappend differing "extra $port"
    }
  }
  judge netlist $design.ports_differing {} $differing

  # wrapper that instantiates the design by its ports, for the abstract and the timing model
  set buses {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {name indices} $buses {
    set range ""
    if {[llength $indices]} {
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set file [open $output/${design}_wrapper.v w]
  puts $file "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $design u_$design (\n[join $connections ,\n]\n  );"
  puts $file "endmodule"
  close $file
}

# layout abstract against the routed database's outline and pins
if {$step eq "abstract"} {
  foreach design $::env(READBACK_DESIGNS) {
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      judge lef $design.macro present missing
      continue
    }
    lassign $reference($design,die) x0 y0 x1 y1
    set width [format %.3f [expr {$x1 - $x0}]]
    set height [format %.3f [expr {$y1 - $y0}]]
    judge lef $design.size "$width $height" "[microns [$master getWidth]] [microns [$master getHeight]]"
    set pins {}
    foreach mterm [$master getMTerms] {
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [[$box getTechLayer] getName] {*}[box_microns $box]]
        }
      }
      dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
    }
    judge lef $design.pins [dict size $reference($design,ports)] [dict size $pins]
    set moved {}
    set sides {}
    dict for {name port} $reference($design,ports) {
      lassign $port direction type shapes
      if {![dict exists $pins $name]} {
        lappend moved "$name missing"
        continue
      }
      lassign [dict get $pins $name] pin_direction pin_type pin_shapes
      if {$pin_direction ne $direction || $pin_type ne $type} {
        lappend moved "$name $pin_direction $pin_type"
      }
      set shifted {}
      foreach shape $shapes {
        lassign $shape layer sx0 sy0 sx1 sy1
        lappend shifted [list $layer {*}[lmap value [list [expr {$sx0 - $x0}] [expr {$sy0 - $y0}] [expr {$sx1 - $x0}] [expr {$sy1 - $y0}]] {format %.3f $value}]]
      }
      if {[lsort $shifted] ne $pin_shapes} {
        lappend moved "$name shapes"
      }
      if {$type in {POWER GROUND}} continue
      foreach shape $pin_shapes {
        dict incr sides "[lindex $shape 0]:[side [lrange $shape 1 end] $width $height]"
      }
    }
    judge lef $design.pins_differing {} [lrange $moved 0 9]
    summary lef $design.signal_pin_sides - [lsort -stride 2 -index 0 $sides] info
  }
  read_verilog $::env(READBACK_NETLIST)
  if {[catch {link_design ccu_top_wrapper} message]} {
    judge lef ccu_top.wrapper_link linked $message
  } else {
    judge lef ccu_top.wrapper_link linked linked
  }
}

if {$failures} {
  exit 1
}
