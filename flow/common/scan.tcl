proc scan_master_name {name} {
  if {[regsub {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $name {SDFH\1_\2} scan_name]} {
    return $scan_name
  }
  return ""
}

# area of the block once every DFFHQN is an SDFH
proc scan_cell_area {} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set scan_name [scan_master_name [$master getName]]
    if {$scan_name ne ""} {
      set master [$db findMaster $scan_name]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# every DFFHQN becomes the SDFH of its drive and flavour, keeping its name, place and nets
proc swap_scan_flops {scan_enable_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped {}
  foreach inst [$block getInsts] {
    set scan_name [scan_master_name [[$inst getMaster] getName]]
    if {$scan_name eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getOrigin] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        connect_pin $flop $pin $net
      }
    }
    connect_pin $flop SE $scan_enable_net
    $flop setOrient $orient
    $flop setOrigin $x $y
    $flop setPlacementStatus $status
    lappend swapped $flop
  }
  return $swapped
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# an output port that the RTL ties low is cut from its tie cell and put on the chain's last flop
proc drive_port {name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
}

proc flop_location {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are split into chains by x, and each chain runs in bands of band_height from the top edge down,
# alternating direction, so that a chain starts and ends near the ports on the top edge.
# Chain i ends on the flop that matches the i-th of ends, so that scan_out follows a reset register.
proc stitch_scan_chains {flops chains scan_in scan_out band_height excluded {ends {}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {round($band_height * $dbu)}]
  set last {}
  foreach pattern $ends {
    set matched [lsearch -all -inline -glob [lmap flop $flops {$flop getName}] $pattern]
    if {[llength $matched] != 1} {
      error "chain end pattern $pattern matches [llength $matched] flops"
    }
    lappend last [[ord::get_db_block] findInst [lindex $matched 0]]
  }
  set ordered {}
  foreach flop $flops {
    if {$flop in $last} continue
    lassign [flop_location $flop] x y
    lappend ordered [list $x $y $flop]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set per_chain [expr {int(ceil([llength $ordered] / double($chains)))}]
  set report {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set bands {}
    foreach member $members {
      lassign $member x y flop
      dict lappend bands [expr {-($y / $band)}] $member
    }
    set sequence {}
    set direction increasing
    foreach key [lsort -integer [dict keys $bands]] {
      foreach member [lsort -integer -$direction -index 0 [dict get $bands $key]] {
        lappend sequence [lindex $member 2]
      }
      set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
    }
    set sequence [move_off_ends $sequence $excluded]
    if {$chain < [llength $last]} {
      lappend sequence [lindex $last $chain]
    }
    set previous [port_net "$scan_in\[$chain\]"]
    foreach flop $sequence {
      connect_pin $flop SI $previous
      set previous [flop_output $flop]
    }
    drive_port "$scan_out\[$chain\]" $previous
    lappend report [list $chain [llength $sequence] [[lindex $sequence 0] getName] [[lindex $sequence end] getName]]
  }
  return $report
}

proc flop_output {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_out"]
    [$flop findITerm QN] connect $net
  }
  return $net
}

proc is_excluded {flop patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$flop getName]]} {
      return 1
    }
  }
  return 0
}

proc move_off_ends {sequence patterns} {
  foreach end {0 end} {
    if {![is_excluded [lindex $sequence $end] $patterns]} continue
    set index [lsearch -exact $sequence [lindex $sequence $end]]
    set flop [lindex $sequence $index]
    set sequence [lreplace $sequence $index $index]
    set sequence [linsert $sequence [expr {[llength $sequence] / 2}] $flop]
  }
  foreach end {0 end} {
    if {[is_excluded [lindex $sequence $end] $patterns]} {
      error "chain ends on [[lindex $sequence $end] getName], a synchronizer's first stage"
    }
  }
  return $sequence
}
