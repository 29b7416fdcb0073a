set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set failures 0

proc summary {group fields} {
  global mode corner reports
  set line "flat_timing mode=$mode corner=$corner group=$group [join $fields]"
  puts $line
  set file [open $reports/summary.txt a]
  puts $file $line
  close $file
}

proc fail {group reason} {
  global failures
  incr failures
  summary $group [list result=fail "reason=\"$reason\""]
}

# libraries
# the kit's tables carry timing groups on output pins, which OpenSTA reports by the thousand
suppress_msg 1212
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# netlists
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design ccu_top]} {
  fail link "ccu_top does not link"
  exit 1
}

# every leaf cell needs a Liberty view, except the physical-only cells
set physical {TAPCELL_* FILLER* DECAP*}
set unlinked {}
set macros {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  set cell [get_property $inst ref_name]
  if {$cell eq "fakeram_256x64"} {
    lappend macros $inst
  }
  if {[$inst liberty_cell] ne "NULL"} continue
  set known 0
  foreach pattern $physical {
    if {[string match $pattern $cell]} {
      set known 1
    }
  }
  if {!$known} {
    dict incr unlinked $cell
  }
}
if {[dict size $unlinked]} {
  fail link "no Liberty cell or netlist module for [dict keys $unlinked]"
  exit 1
}

set banks {}
for {set index 0} {$index < 8} {incr index} {
  set bank [get_cells -quiet u_bank_$index]
  if {$bank eq "" || ![get_property $bank is_hierarchical] || [get_property $bank ref_name] ne "ccu_bank"} {
    fail link "u_bank_$index is not an instance of the ccu_bank netlist"
    exit 1
  }
  lappend banks u_bank_$index
}
if {[llength $macros] != 32} {
  fail link "[llength $macros] fakeram_256x64 instances, 32 expected"
  exit 1
}

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}

# annotation
# Drivers without a load (clock tree dummy loads, a tie cell on an open net, unused input ports) carry
# no parasitics in either SPEF, so only loaded drivers count.
report_parasitic_annotation -report_unannotated > $reports/annotation.txt
set annotation [open $reports/annotation.txt]
set listed -1
set unannotated {}
while {[gets $annotation line] >= 0} {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
    if {$listed < 0} {
      set listed 0
    }
    incr listed $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
close $annotation
if {$listed < 0} {
  fail annotation "no annotation report"
  exit 1
}
if {[llength $unannotated]} {
  fail annotation "[llength $unannotated] loaded nets unannotated, first [lindex $unannotated 0]"
} else {
  summary annotation [list unannotated=0 unloaded=$listed result=pass]
}

# constraints
# the tree is built, so the SDC takes its port budgets from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $reports/constraints.sdc

# derates
# The SDC must carry the 5% derates itself. The top's SDC cannot derate the SRAMs, which it sees only
# inside the partitions, so the typical-only fakeram gets the partition's 10% here.
set derates {}
set constraints [open $reports/constraints.sdc]
set port_clocks {}
while {[gets $constraints line] >= 0} {
  if {[regexp {^set_timing_derate (.*)$} $line -> options]} {
    set value [lindex $options end]
    set early [expr {"-early" in $options}]
    set objects [regexp {get_(lib_)?cells} $options]
    foreach kind {cell net} {
      if {"-${kind}_delay" in $options || !("-cell_delay" in $options || "-net_delay" in $options || "-cell_check" in $options)} {
        set key [expr {$objects ? "fakeram" : $kind}],[expr {$early ? "early" : "late"}]
        if {!$objects || [string match *fakeram_256x64* $options]} {
          dict set derates $key $value
        }
      }
    }
  }
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(.+)\}\]$} $line -> direction clock ports]} {
    foreach port $ports {
      dict set port_clocks $direction $port $clock
    }
  }
}
close $constraints
foreach kind {cell net} {
  if {![dict exists $derates $kind,early] || [dict get $derates $kind,early] > 0.95 ||
      ![dict exists $derates $kind,late] || [dict get $derates $kind,late] < 1.05} {
    fail derate "$::env(FLAT_SDC) sets no 5% early and late derate on ${kind}s"
  }
}
if {![dict exists $derates fakeram,late]} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
  summary derate [list fakeram_pct=10 source=check result=pass]
} else {
  summary derate [list fakeram_late=[dict get $derates fakeram,late] source=sdc result=pass]
}

# ports with live logic and no timed path
# An output whose budget refers to a clock that never arrives keeps its paths but loses their required
# time. An input with such a budget, or with every path excepted, shows no path at all, as do clock
# ports and ports whose logic is constant or unread, so this check does not see those. OpenSTA passes no
# clock through a clock gate whose test enable is held at 1, so in scan_shift the shift paths into gated
# registers read untimed here as well, and that mode is only reported.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] 1
  }
}
set untimed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $clock_sources $name]} continue
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  if {[llength [find_timing_paths $side $port -path_delay max -group_path_count 1]]} continue
  if {![llength [find_timing_paths $side $port -path_delay max -group_path_count 1 -unconstrained]]} continue
  lappend untimed $name
}
if {![llength $untimed]} {
  summary ports [list untimed=0 result=pass]
} elseif {$mode eq "scan_shift"} {
  summary ports [list untimed=[llength $untimed] first=[lindex $untimed 0] result=reported]
} else {
  fail ports "[llength $untimed] ports with logic and no timed path, first [lindex $untimed 0]"
}

# registers and macros of each level
set top_index {}
set bank_index {}
foreach register [all_registers -edge_triggered -cells] {
  set name [get_full_name $register]
  if {[regexp {^(u_bank_\d+)/} $name -> bank]} {
    dict set bank_index $bank $name $register
  } else {
    dict set top_index $name $register
  }
}
foreach macro $macros {
  set name [get_full_name $macro]
  regexp {^(u_bank_\d+)/} $name -> bank
  dict set bank_index $bank $name $macro
}
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}

proc keep {objects index} {
  set kept {}
  foreach object $objects {
    set name [get_full_name $object]
    if {[dict exists $index $name]} {
      dict set kept $name [dict get $index $name]
    }
  }
  return [dict values $kept]
}

# registers on each side of each boundary
# The fan-in and fan-out stop at constants, as the timing does, so the searches below start only from
# registers that can reach a partition pin.
set sides {}
foreach bank $banks {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $bank/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {[get_full_name $pin] ne "$bank/clk"} {
      lappend inputs $pin
    }
  }
  set storage [dict get $bank_index $bank]
  dict set sides $bank inputs $inputs
  dict set sides $bank outputs $outputs
  dict set sides $bank top_launch [keep [get_fanin -to $inputs -flat -only_cells -startpoints_only] $top_index]
  dict set sides $bank bank_capture [keep [get_fanout -from $inputs -flat -only_cells -endpoints_only] $storage]
  dict set sides $bank bank_launch [keep [get_fanin -to $outputs -flat -only_cells -startpoints_only] $storage]
  dict set sides $bank top_capture [keep [get_fanout -from $outputs -flat -only_cells -endpoints_only] $top_index]
}

# worst setup and hold of a group
# OpenSTA frees the path ends of one search at the next, so each is reported before the next search.
proc worst_ends {group args} {
  global reports
  set worst {}
  foreach end [find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set side [$end min_max]
    if {![dict exists $worst $side] || [$end slack] < [[dict get $worst $side] slack]} {
      dict set worst $side $end
    }
  }
  set fields {}
  foreach {check side} {setup max hold min} {
    if {![dict exists $worst $side]} {
      lappend fields ${check}_ps=none
      continue
    }
    set end [dict get $worst $side]
    lappend fields [format "%s_ps=%.1f" $check [sta::time_sta_ui [$end slack]]] ${check}_end=[get_full_name [$end pin]]
    set file [open $reports/paths.rpt a]
    puts $file "$group $check"
    close $file
    sta::redirect_file_append_begin $reports/paths.rpt
    sta::report_path_ends [list $end]
    sta::redirect_file_end
  }
  return $fields
}

proc judge {group fields blocked} {
  global failures
  set result pass
  foreach field $fields {
    if {[regexp {^(setup|hold)_ps=(\S+)$} $field -> check value]} {
      if {$value eq "none"} {
        if {!$blocked} {
          set result fail
        }
      } elseif {$blocked || $value < 0} {
        set result fail
      }
    }
  }
  if {$blocked && $result eq "pass"} {
    set result blocked
  }
  if {$result eq "fail"} {
    incr failures
  }
  summary $group [concat $fields result=$result]
}

proc run_group {group blocked args} {
  if {[catch {judge $group [worst_ends $group {*}$args] $blocked} message]} {
    fail $group "report not produced: $message"
  }
}

# four_bank holds every clamp closed, so no path may leave banks 4 to 7 or pass a clamp
proc blocked {bank} {
  global mode
  return [expr {$mode eq "four_bank" && [regexp {_[4-7]$} $bank]}]
}

# overall
run_group overall 0

# partition boundaries
foreach bank $banks {
  set launch [dict get $sides $bank top_launch]
  set capture [dict get $sides $bank bank_capture]
  if {[llength $launch] && [llength $capture]} {
    run_group top_to_$bank 0 -from $launch -through [dict get $sides $bank inputs] -to $capture
  } else {
    judge top_to_$bank {setup_ps=none hold_ps=none} 0
  }
  set launch [dict get $sides $bank bank_launch]
  set capture [dict get $sides $bank top_capture]
  if {[llength $launch] && [llength $capture]} {
    run_group ${bank}_to_top [blocked $bank] -from $launch -through [dict get $sides $bank outputs] -to $capture
  } else {
    judge ${bank}_to_top {setup_ps=none hold_ps=none} [blocked $bank]
  }
}

# clamps
# through the outputs, which every path from the data or the enable input passes
for {set index 4} {$index < 8} {incr index} {
  set clamp_pins [get_pins -quiet u_clamp_$index.*/Y]
  if {![llength $clamp_pins]} {
    fail clamp_u_clamp_$index "no clamp cells u_clamp_$index.*"
    continue
  }
  run_group clamp_u_clamp_$index [blocked u_bank_$index] -through $clamp_pins
}

# clock latency
# The latency of a register is the midpoint of its early and late clock arrival at the active edge, as
# the port budgets count it.
proc active_transition {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set transition ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $transition
}

proc latency {register} {
  global clock_pins
  set pin [dict get $clock_pins [get_full_name $register]]
  set transition [active_transition $pin]
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    }
    $paths finish
  }
  if {![llength $times]} {
    return {}
  }
  set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
  return [list $clock [sta::time_sta_ui $middle]]
}

# {clock {latency ...}}
proc latencies {registers} {
  global clock_pins
  set found {}
  foreach register $registers {
    if {![dict exists $clock_pins [get_full_name $register]]} continue
    set measured [latency $register]
    if {[llength $measured]} {
      dict lappend found {*}$measured
    }
  }
  return $found
}

proc statistics {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set lowest [tcl::mathfunc::min {*}$values]
  set highest [tcl::mathfunc::max {*}$values]
  return [list $lowest $mean $highest [expr {max($highest - $mean, $mean - $lowest)}]]
}

# port registers of the top
# ports with a port budget, from the SDC as read
set port_registers {}
foreach direction {input output} {
  if {![dict exists $port_clocks $direction]} continue
  set ports [get_ports [dict keys [dict get $port_clocks $direction]]]
  if {$direction eq "input"} {
    set reached [get_fanout -from $ports -flat -only_cells -endpoints_only]
  } else {
    set reached [get_fanin -to $ports -flat -only_cells -startpoints_only]
  }
  set port_registers [concat $port_registers [keep $reached $top_index]]
}
set port_registers [keep $port_registers $top_index]
if {![llength $port_registers]} {
  fail clock_ports "no port registers found"
}
set port_latencies [latencies $port_registers]
if {![dict size $port_latencies]} {
  fail clock_ports "no clock arrival at the port registers"
}
dict for {clock values} $port_latencies {
  lassign [statistics $values] lowest mean highest deviation
  summary clock_ports_$clock [list registers=[llength $values] \
    [format "min_ps=%.1f mean_ps=%.1f max_ps=%.1f skew_ps=%.1f deviation_ps=%.1f" \
      $lowest $mean $highest [expr {$highest - $lowest}] $deviation]]
}

# registers on both sides of each boundary
# SRAM clock pins are left out, as for the port registers of a level.
foreach bank $banks {
  set top_side [latencies [concat [dict get $sides $bank top_launch] [dict get $sides $bank top_capture]]]
  set bank_side [latencies [concat [dict get $sides $bank bank_launch] [dict get $sides $bank bank_capture]]]
  if {![dict exists $top_side clk] || ![dict exists $bank_side clk]} {
    fail clock_$bank "no clk registers on one side of the boundary"
    continue
  }
  set top_side [dict get $top_side clk]
  set bank_side [dict get $bank_side clk]
  lassign [statistics $top_side] top_lowest top_mean top_highest
  lassign [statistics $bank_side] bank_lowest bank_mean bank_highest
  set both [concat $top_side $bank_side]
  summary clock_$bank [list top_registers=[llength $top_side] bank_registers=[llength $bank_side] \
    [format "top_min_ps=%.1f top_mean_ps=%.1f top_max_ps=%.1f bank_min_ps=%.1f bank_mean_ps=%.1f bank_max_ps=%.1f offset_ps=%.1f skew_ps=%.1f" \
      $top_lowest $top_mean $top_highest $bank_lowest $bank_mean $bank_highest [expr {$top_mean - $bank_mean}] \
      [expr {[tcl::mathfunc::max {*}$both] - [tcl::mathfunc::min {*}$both]}]]]
}

if {$failures} {
  puts "flat_timing mode=$mode corner=$corner failures=$failures"
  exit 1
}
