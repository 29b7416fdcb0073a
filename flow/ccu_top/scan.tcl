read_db $::env(TOP_START)
foreach lib $::env(TOP_SLOW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(TOP_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# flip-flops of each clock, without the synchronizers, which keep their asynchronous clear
set domain {}
foreach clock {clk ring_clk} {
  set names {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp {^DFFHQNx\d_ASAP7_75t_} [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
      dict set domain [$inst getName] $clock
    }
  }
  dict set flops $clock $names
}

# swap to scan flip-flops of the same drive and threshold
set scan_enable [[$block findBTerm scan_enable] getNet]
dict for {name clock} $domain {
  set inst [$block findInst $name]
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $term] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
}
global_connect
puts "scan flip-flops: [dict size $domain]"

# rough placement, only to order the chains by location
# With its own choice of 512 by 512 bins (0.84 by 0.45 um) on the 228 um outline the placer diverged
# (GPL-0305), so the grid is set to bins about three rows tall.
global_placement -skip_io -density 0.5 -bin_grid_count 256

set die [$block getDieArea]
set die_right [$die xMax]
set spine_middle 0
set row_count 0
foreach row [$block getRows] {
  incr spine_middle [lindex [$row getOrigin] 1]
  incr row_count
}
set spine_middle [expr {$spine_middle / $row_count}]

# a chain leaves its port edge along the lower half of the spine and comes back along the upper half
proc chain_order {names side} {
  upvar #0 die_right die_right spine_middle spine_middle
  set out {}
  set back {}
  foreach name $names {
    lassign [[[ord::get_db_block] findInst $name] getLocation] x y
    set distance [expr {$side eq "west" ? $x : $die_right - $x}]
    if {$y < $spine_middle} {
      lappend out [list $distance $name]
    } else {
      lappend back [list $distance $name]
    }
  }
  return [concat [lmap entry [lsort -integer -index 0 $out] {lindex $entry 1}] \
    [lmap entry [lsort -integer -decreasing -index 0 $back] {lindex $entry 1}]]
}

# the last flip-flop of a chain must not take data from the other clock, so that no chain ends on a synchronizer's first stage
proc foreign_input {name} {
  upvar #0 domain domain
  set own [dict get $domain $name]
  set net [[[[ord::get_db_block] findInst $name] findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[dict exists $domain [$driver getName]]} {
      return [expr {[dict get $domain [$driver getName]] ne $own}]
    }
    if {![regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

# The last flip-flop must also be one that reset clears, mapped from a synchronous-reset register,
# so that scan_out is known after reset.
proc reset_register {name} {
  return [string match {*$_SDFF*} $name]
}

proc stitch {chain names} {
  set block [ord::get_db_block]
  set index [llength $names]
  while {[incr index -1] >= 0} {
    set name [lindex $names $index]
    if {![foreign_input $name] && [reset_register $name]} break
  }
  if {$index < 0} {
    error "chain $chain has no flip-flop that can end it"
  }
  set names [concat [lreplace $names $index $index] [list $name]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # the RTL ties the unstitched output low through a buffer, which the chain's last flip-flop replaces
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  $port disconnect
  odb::dbNet_destroy $tied
  $port connect $previous
  puts "chain $chain: [llength $names] flip-flops, $name to scan_out\[$chain\]"
}

# chains 16 and 17 take the west half of the spine's clk flip-flops, 18 and 19 the east half, 20 every ring_clk flip-flop
set core [lsort -integer -index 0 [lmap name [dict get $flops clk] {list [lindex [[$block findInst $name] getLocation] 0] $name}]]
set quarter [expr {([llength $core] + 3) / 4}]
foreach chain {16 17 18 19} side {west west east east} part {0 1 2 3} {
  set names [lmap entry [lrange $core [expr {$part * $quarter}] [expr {($part + 1) * $quarter - 1}]] {lindex $entry 1}]
  stitch $chain [chain_order $names $side]
}
stitch 20 [chain_order [dict get $flops ring_clk] west]

write_db $::env(TOP_RESULT)
