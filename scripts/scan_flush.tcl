read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set design [$block getName]
set netlist $::env(CHECK_NETLIST)
file mkdir [file dirname $netlist]

# netlist
write_verilog $netlist.raw
set source [open $netlist.raw]
set target [open $netlist w]
while {[gets $source line] >= 0} {
  # the kit's simulation models exist only in RVT, and the flavours differ only in timing
  regsub {^ ([A-Za-z0-9]+_ASAP7_75t_)(L|SL) } $line { \1R } line
  puts $target $line
}
close $source
close $target
file delete $netlist.raw

# bus widths by port name, -1 for a single bit
proc port_widths {terms} {
  set widths {}
  foreach term $terms {
    set name [$term getName]
    set index -1
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    if {![dict exists $widths $name] || [dict get $widths $name] < $index} {
      dict set widths $name $index
    }
  }
  return $widths
}

# empty models of hardened partitions, whose outputs stay undriven
set stubs [open [file rootname $netlist]_stubs.v w]
foreach master_name [expr {[info exists ::env(CHECK_BLACK_BOXES)] ? $::env(CHECK_BLACK_BOXES) : ""}] {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name to stub"
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs $mterm
    } else {
      lappend inputs $mterm
    }
  }
  set ports {}
  foreach direction {input output} terms [list $inputs $outputs] {
    dict for {name index} [port_widths $terms] {
      set range [expr {$index >= 0 ? "\[$index:0\] " : ""}]
      lappend ports "  $direction $range$name"
    }
  }
  puts $stubs "module $master_name (\n[join $ports ",\n"]\n);\nendmodule"
}
close $stubs

# testbench signals and the instance, every input other than clocks and scan held at a known value
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs $bterm
  } else {
    lappend inputs $bterm
  }
}
set header [open [file rootname $netlist]_ports.svh w]
set connections {}
dict for {name index} [port_widths $inputs] {
  set range [expr {$index >= 0 ? "\[$index:0\] " : ""}]
  if {[string match *rst_n $name]} {
    set value "'1"
  } else {
    set value "'0"
  }
  if {$name in {clk ring_clk scan_in scan_enable scan_mode}} {
    puts $header "logic $range$name;"
  } else {
    puts $header "logic $range$name = $value;"
  }
  lappend connections "  .$name\($name\)"
}
dict for {name index} [port_widths $outputs] {
  set range [expr {$index >= 0 ? "\[$index:0\] " : ""}]
  puts $header "wire $range$name;"
  lappend connections "  .$name\($name\)"
}
if {[$block findBTerm ring_clk] ne "NULL"} {
  puts $header "`define CHECK_RING_CLK"
}
puts $header "$design dut (\n[join $connections ",\n"]\n);"
close $header

# the reset simulation names no chains and needs only the netlist
if {![info exists ::env(CHECK_CHAINS)]} {
  exit
}

# chains of the partition, as its own trace wrote them: scan port index, flip-flops, inversion parity
set partition ""
set partition_chains {}
if {[info exists ::env(CHECK_PARTITION)] && $::env(CHECK_PARTITION) ne ""} {
  set partition $::env(CHECK_PARTITION)
  set source [open $::env(CHECK_PARTITION_TABLE)]
  while {[gets $source line] >= 0} {
    if {![regexp {^(\d+) (\d+) ([01])$} $line -> index flops parity]} {
      error "unparsed line in $::env(CHECK_PARTITION_TABLE): $line"
    }
    dict set partition_chains $index [list $flops $parity]
  }
  close $source
  if {[dict size $partition_chains] == 0} {
    error "no chains of $partition in $::env(CHECK_PARTITION_TABLE)"
  }
}
set clamped [expr {[info exists ::env(CHECK_CLAMPED)] ? $::env(CHECK_CLAMPED) : ""}]

# chains, traced backwards from each scan output through buffers, inverters, clamps and partitions
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chains $::env(CHECK_CHAINS)
if {$chains eq "all"} {
  set chains {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend chains $index
    }
  }
  set chains [lsort -integer $chains]
}
set traced 0
set visits {}
set table [open $::env(CHECK_CHAIN_TABLE) w]
foreach chain $chains {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "no port scan_out\[$chain\]"
  }
  set net [$port getNet]
  set flops 0
  set own 0
  set inversions 0
  set clamps {}
  set partitions {}
  set first ""
  while {1} {
    if {$net eq "NULL"} {
      error "chain $chain: open net after $flops flip-flops"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "chain $chain: net [$net getName] has no driver"
    }
    if {[string match *dbBTerm* $driver]} {
      set start [$driver getName]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} {
      incr flops
      incr own
      incr inversions
      set first [$inst getName]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUFx|HB\d)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[string match AND2x* $master] && [string match u_clamp_* [$inst getName]]} {
      lappend clamps [$inst getName]
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq $partition && [regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
      if {![dict exists $partition_chains $index]} {
        error "chain $chain: $pin of [$inst getName] is not in the chain table of $partition"
      }
      if {[dict exists $visits "[$inst getName] $index"]} {
        error "chain $chain: $pin of [$inst getName] is already on chain [dict get $visits "[$inst getName] $index"]"
      }
      if {$chain in $clamped && [llength $clamps] != 1} {
        error "chain $chain: no clamp between [$inst getName] and scan_out\[$chain\]"
      }
      dict set visits "[$inst getName] $index" $chain
      lassign [dict get $partition_chains $index] length parity
      incr flops $length
      incr inversions $parity
      lappend partitions "[$inst getName] chain $index"
      set first "[$inst getName]/scan_in\[$index\]"
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
    } else {
      error "chain $chain: [$inst getName] ($master) stands in the chain after $flops flip-flops"
    }
  }
  if {$start ne "scan_in\[$chain\]"} {
    error "chain $chain starts at $start"
  }
  if {$flops == 0} {
    error "chain $chain holds no flip-flop"
  }

  # a chain of the switched row crosses into the always-on top through exactly one clamp
  set expected_clamps [expr {$chain in $clamped ? 1 : 0}]
  if {[llength $clamps] != $expected_clamps} {
    error "chain $chain passes [llength $clamps] clamps ([join $clamps {, }]), $expected_clamps expected"
  }

  puts $table "$chain $flops [expr {$inversions % 2}]"
  puts [format "chain %d: %d flip-flops (%d in %s%s), inverted %d, first %s%s" $chain $flops $own $design \
    [join [lmap part $partitions {string cat ", " $part}] ""] [expr {$inversions % 2}] $first \
    [join [lmap clamp $clamps {string cat ", clamp " $clamp}] ""]]
  incr traced $own
}
close $table

# a flip-flop outside every chain, or on two, shows as a count that differs
if {$traced != $scan_flops} {
  error "$traced flip-flops on chains $chains, $scan_flops SDFH in $design"
}
puts "scan flip-flops: $scan_flops, all on chains $chains"

# every chain of every partition instance is on exactly one chain of the top
if {$partition ne ""} {
  set instances 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    incr instances
    foreach index [dict keys $partition_chains] {
      if {![dict exists $visits "[$inst getName] $index"]} {
        error "chain $index of [$inst getName] is on no chain of $design"
      }
    }
  }
  if {$instances == 0} {
    error "no instance of $partition in $design"
  }
  puts "$partition: $instances instances, each chain of each on one chain of $design"
}
