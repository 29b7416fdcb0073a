source flow/common/checks.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/corners.tcl
source flow/ccu_top/corners.tcl
source flow/ccu_top/clock_split.tcl

load_top_corners $::env(TOP_START) $::env(TOP_SDC)
check_top_constraints

# Sign-off holds clock pins to 60 ps at the typical corner, and the tree is built to that at SS.
set clock_slew_limit 60
set_max_transition $clock_slew_limit -clock_path [all_clocks]

# partition clock pins
# As macro sinks the partitions got a tree of their own, with chains of delay buffers ahead of the
# registers' tree for their insertion delay, and the gated branches were left 175 ps apart. They are
# taken off clk here and hung on the registers' tree afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set bank_clocks {}
foreach bank [block_macros] {
  set pin [$bank findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "[$bank getName]/clk is not on [$clock_net getName]"
  }
  $pin disconnect
  lappend bank_clocks $pin
}

# tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L

# Each clock port's first buffer is moved to the pin, so that a buffer, not the port, drives the wire
# into the spine, and every clock wire is then split at 50 um. The tree builder's own repair left
# 105.6 ps of slew at SS at that buffer's input, 75 um from the port (top run 9, first trial).
foreach clock_port {clk ring_clk} {
  set port [$block findBTerm $clock_port]
  set loads [lsearch -all -inline -not -exact [lmap iterm [[$port getNet] getITerms] {
    expr {[$iterm isInputSignal] && [cell_kind [[$iterm getInst] getMaster]] eq "buffer" ? [$iterm getInst] : ""}
  }] {}]
  if {[llength $loads] == 1} {
    set box [$port getBBox]
    [lindex $loads 0] setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
detailed_placement
repair_clock_nets -max_wire_length 50
detailed_placement

# far sinks
# The tree builder's clusters hold a few registers far from their leaf buffer, and the wire length
# repair above puts buffers in series ahead of them. One port register of top run 11b sat 64 um
# from its leaf behind two such buffers and was clocked 82 ps after the mean of the port registers.
# A register behind a repair buffer, or more than 40 um from its leaf, moves to the nearest leaf of
# the same tree, and repair buffers left without loads are removed.
proc repair_buffer {inst} {
  regexp {^(wire|max_length)[0-9]+$} [$inst getName]
}
proc tree_root {inst} {
  while {$inst ne "" && [cell_kind [$inst getMaster]] eq "buffer"} {
    set inst [clock_driver [$inst findITerm A]]
  }
  return [expr {$inst eq "" ? "clk" : [$inst getName]}]
}
proc inst_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set far_limit [expr {40 * [$block getDbUnitsPerMicron]}]
set leaves {}
set far_sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[cell_kind [[$iterm getInst] getMaster]] ne "flip_flop"} continue
  set driver [clock_driver $iterm]
  if {$driver eq "" || [cell_kind [$driver getMaster]] ne "buffer"} continue
  if {[repair_buffer $driver]} {
    lappend far_sinks $iterm
    continue
  }
  dict set leaves [tree_root $driver] [$driver getName] $driver
  if {[inst_distance [$iterm getInst] $driver] > $far_limit} {
    lappend far_sinks $iterm
  }
}
set moved_sinks 0
set chain_buffers {}
foreach iterm $far_sinks {
  set driver [clock_driver $iterm]
  set root [tree_root $driver]
  if {![dict exists $leaves $root]} continue
  while {$driver ne "" && [repair_buffer $driver]} {
    dict set chain_buffers [$driver getName] $driver
    set driver [clock_driver [$driver findITerm A]]
  }
  set register [$iterm getInst]
  set nearest ""
  dict for {name leaf} [dict get $leaves $root] {
    if {$nearest eq "" || [inst_distance $register $leaf] < [inst_distance $register $nearest]} {
      set nearest $leaf
    }
  }
  if {[[$nearest findITerm Y] getNet] ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    incr moved_sinks
  }
}
set removed_buffers 0
set removing 1
while {$removing} {
  set removing 0
  dict for {name inst} $chain_buffers {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    dict unset chain_buffers $name
    incr removed_buffers
    set removing 1
    break
  }
}
puts "far sinks: $moved_sinks registers moved to the nearest leaf of their tree, $removed_buffers repair buffers removed"
detailed_placement

# propagated clocks
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
estimate_parasitics -placement

# partition clock trunk
# The eight clk pins get a small tree of their own from the input of the registers' root buffer. Banks
# n and n+4 face each other across the spine, so each column of two pins gets one buffer, fed by a
# buffer for each half of the spine. Halves hung straight on the root's input net slowed the root
# buffer by 50 ps and left 134 ps between the gated and the ungated registers (top run 7).
set dbu [$block getDbUnitsPerMicron]
set root [$block findInst clkbuf_0_clk]
if {$root eq "NULL"} {
  error "no root buffer clkbuf_0_clk in the clock tree"
}
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc trunk_buffer {name input x y} {
  upvar #0 block block trunk_master trunk_master
  set buffer [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Repeaters split a trunk wire into pieces of at most 60 um. The root's input, one 200 um wire from
# the tap, read 133 ps of slew at SS without them (top run 8).
set repeater_spacing [expr {60 * $dbu}]
proc trunk_wire {name input from_x from_y to_x to_y} {
  upvar #0 repeater_spacing repeater_spacing
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set repeaters [expr {int(ceil($length / $repeater_spacing)) - 1}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set share [expr {double($index) / ($repeaters + 1)}]
    set input [trunk_buffer ${name}_repeater_$index $input [expr {$from_x + $share * ($to_x - $from_x)}] \
      [expr {$from_y + $share * ($to_y - $from_y)}]]
  }
  return [trunk_buffer $name $input $to_x $to_y]
}

set columns {}
foreach pin $bank_clocks {
  lassign [$pin getAvgXY] found x y
  dict lappend columns [expr {[string index [[$pin getInst] getName] end] % 4}] [list $pin $x $y]
}
if {[dict size $columns] != 4} {
  error "expected four columns of partition clock pins, found [dict size $columns]"
}
proc mean_xy {members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# The trunk's root buffer takes its input one buffer ahead of the root's input net, where it adds a
# single short load and leaves the balance of the registers' tree alone.
set root_net [[$root findITerm A] getNet]
set tap_net $root_net
lassign [$root getLocation] tap_x tap_y
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] && [cell_kind [[$iterm getInst] getMaster]] eq "buffer"} {
    set tap_driver [$iterm getInst]
    set tap_net [[$tap_driver findITerm A] getNet]
    lassign [$tap_driver getLocation] tap_x tap_y
  }
}
set halves {}
foreach half {{0 1} {2 3}} {
  set members [concat [dict get $columns [lindex $half 0]] [dict get $columns [lindex $half 1]]]
  dict set halves $half [mean_xy $members]
}

# The root buffer stands midway between the two half buffers, so that neither half is fed over the
# whole spine (placed at the tap, the east half's input read 172 ps of slew).
lassign [mean_xy [lmap {half xy} $halves {list {} {*}$xy}]] root_x root_y
set trunk_net [trunk_wire partition_clock_root $tap_net $tap_x $tap_y $root_x $root_y]
dict for {half xy} $halves {
  lassign $xy half_x half_y
  set half_net [trunk_wire partition_clock_half_[lindex $half 0] $trunk_net $root_x $root_y $half_x $half_y]
  foreach column $half {
    lassign [mean_xy [dict get $columns $column]] x y
    set column_net [trunk_wire partition_clock_column_$column $half_net $half_x $half_y $x $y]
    foreach member [dict get $columns $column] {
      [lindex $member 0] connect $column_net
    }
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# clock drivers sized to the slew limit at SS
# The routed tree read about 10 ps more slew than this estimate (top run 9: 58.0 ps after the tree,
# 67.9 ps on the extracted layout), so drivers are sized for 45 ps here, before the branches are
# balanced. Collector queue gates of ICGx1 drove their branch at 59 ps even at FF. Without
# sta::find_delays each round read the slews of the round before, and top run 11 took 14 drivers up
# three steps to BUFx24 on them.
size_clock_drivers 45.0 {estimate_parasitics -placement; sta::find_delays}
split_clock_nets 45.0 {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement

# partition insertion delay, from the slow view's clk pin
set view [lsearch -inline -glob $::env(TOP_SLOW_LIBS) *ccu_bank_SS.lib]
set channel [open $view]
set text [read $channel]
close $channel
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> bank_insertion]} {
  error "no max_clock_tree_path on clk in $view"
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set bank_pins [lmap pin $bank_clocks {get_pins "[[$pin getInst] getName]/clk"}]
set bank_arrival [mean_arrival $bank_pins]

# clock branches
# Each register belongs to the branch below its clock gate, or for ungated registers below the highest
# buffer that feeds no clock gate. The tree builder keeps a branch within a few ps but left the
# branches 460 to 545 ps apart at SS (top run 8), and the shift paths between neighbours on different
# branches took 7,600 of its 10,648 hold buffers.
set gate_feeders {}
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] ne "clock_gate"} continue
  set driver [clock_driver [$inst findITerm CLK]]
  while {$driver ne "" && [cell_kind [$driver getMaster]] eq "buffer"} {
    dict set gate_feeders [$driver getName] 1
    set driver [clock_driver [$driver findITerm A]]
  }
}

set branches {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[cell_kind [[$iterm getInst] getMaster]] in {clock_gate macro}} continue
  set head [$iterm getInst]
  set driver [clock_driver $iterm]
  while {$driver ne ""} {
    set kind [cell_kind [$driver getMaster]]
    if {$kind eq "clock_gate"} {
      set head $driver
      break
    }
    if {$kind ne "buffer" || [dict exists $gate_feeders [$driver getName]]} break
    set head $driver
    set driver [clock_driver [$driver findITerm A]]
  }
  dict lappend branches [$head getName] $pin
}
if {[dict size $branches] > 400} {
  error "[dict size $branches] clock branches, the tree has no clear branch heads"
}

proc branch_spread {branches} {
  set means [dict map {head pins} $branches {mean_arrival $pins}]
  set values [dict values $means]
  return [list $means [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
lassign [branch_spread $branches] means earliest latest
puts [format "clock branches: %d, mean arrivals %.1f to %.1f ps" [dict size $branches] $earliest $latest]

# Every branch is delayed ahead of its head to a common arrival: the latest branch, or later where the
# trunk cannot reach the partitions' pins early enough to clock their registers with the top's.
set target [expr {max($latest, $bank_arrival + $bank_insertion)}]
puts [format "partition pins: clock arrival %.1f ps, insertion %.1f ps; branch target %.1f ps" \
  $bank_arrival $bank_insertion $target]

set balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set balance_count 0
proc head_input {head} {
  set inst [[ord::get_db_block] findInst $head]
  if {[cell_kind [$inst getMaster]] eq "buffer"} {
    return [$inst findITerm A]
  }
  return [$inst findITerm CLK]
}
proc add_delay {iterm} {
  upvar #0 block block balance_master balance_master balance_count balance_count
  set name clock_balance_[incr balance_count]
  set buffer [odb::dbInst_create $block $balance_master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set input [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
proc remove_delay {iterm} {
  set buffer [clock_driver $iterm]
  if {$buffer eq "" || ![string match clock_balance_* [$buffer getName]]} {
    return 0
  }
  set net [$iterm getNet]
  set input [[$buffer findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $input
  return 1
}

# A BUFx4 stage adds about 18 ps at SS, but up to twice that ahead of some heads, so each branch's
# own stage delay is measured in the first round and used in the later ones.
set stage_delay 18.0
set steps [dict map {head mean} $means {set stage_delay}]
for {set round 1} {$round <= 6} {incr round} {
  set changed 0
  set added {}
  dict for {head mean} $means {
    set stages [expr {int(round(($target - $mean) / [dict get $steps $head]))}]
    set count 0
    while {$count < $stages} {
      add_delay [head_input $head]
      incr count
    }
    while {$count > $stages && [remove_delay [head_input $head]]} {
      incr count -1
    }
    dict set added $head $count
    incr changed [expr {abs($count)}]
  }
  estimate_parasitics -placement
  set previous $means
  lassign [branch_spread $branches] means earliest latest
  dict for {head count} $added {
    if {$count != 0} {
      set step [expr {([dict get $means $head] - [dict get $previous $head]) / $count}]
      dict set steps $head [expr {max(8.0, $step)}]
    }
  }
  puts [format "balance round %d: %d stages changed, branch arrivals %.1f to %.1f ps, %d delay buffers" \
    $round $changed $earliest $latest [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_balance_*]]]
  if {$changed == 0} break
}

# The trunk makes up the rest ahead of its root.
set trunk_input [[$block findInst partition_clock_root] findITerm A]
set trunk_stages [expr {int(round(($target - $bank_insertion - $bank_arrival) / $stage_delay))}]
for {set count 0} {$count < $trunk_stages} {incr count} {
  add_delay $trunk_input
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach pin $bank_pins {
  puts [format "%s: clock arrival %.1f ps, target %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [expr {$target - $bank_insertion}]]
}
lassign [branch_spread $branches] means earliest latest
puts [format "clock branches after the trunk: mean arrivals %.1f to %.1f ps" $earliest $latest]
report_clock_skew -digits 1 > [stage_report 6_cts_skew.rpt]
report_clock_latency -include_internal_latency -digits 1 > [stage_report 6_cts_latency.rpt]
set built [report_corners tree]

# scan order by clock leaf
# A shift path between two leaves of the tree sees the OCV derate on both leaves' whole branches,
# and at FF such neighbours missed hold by 10 to 25 ps (7,600 of top run 8's 10,648 hold buffers were
# on shift paths). Each chain of the top keeps its flip-flops and its last flip-flop, and is stitched
# again leaf by leaf, so that most neighbours share their clock up to the leaf buffer.
proc scan_successor {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set kind [cell_kind [$inst getMaster]]
      if {$kind eq "flip_flop" && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {$kind eq "buffer" && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set die [$block getDieArea]
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set row_y {}
foreach row [$block getRows] {
  lappend row_y [lindex [$row getOrigin] 1]
}
set spine_middle [expr {([tcl::mathfunc::min {*}$row_y] + [tcl::mathfunc::max {*}$row_y]) / 2}]

set hop_before 0
set hop_after 0
proc hop_length {flops} {
  set length 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} continue
  set first [scan_successor [$port getNet]]
  if {$first eq ""} continue
  set flops {}
  for {set flop $first} {$flop ne ""} {set flop [scan_successor [[$flop findITerm QN] getNet]]} {
    lappend flops $flop
  }
  set west [expr {[[$port getBBox] xMin] < $die_middle_x}]

  # The chain keeps its order by location in windows of 32 flip-flops and takes each window leaf by
  # leaf, in the order in which the leaves first appear. Whole chains ordered by leaf doubled the
  # chains' hops, and the global router detoured around them (top run 9, trial d).
  set last [lindex $flops end]
  set window 32
  set order {}
  set leaf_count 0
  for {set start 0} {$start < [llength $flops] - 1} {incr start $window} {
    set end [expr {min($start + $window, [llength $flops] - 1) - 1}]
    set leaves {}
    foreach flop [lrange $flops $start $end] {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    incr leaf_count [dict size $leaves]
    dict for {leaf members} $leaves {
      lappend order {*}$members
    }
  }
  lappend order $last

  incr hop_before [hop_length $flops]
  incr hop_after [hop_length $order]
  set previous [[$first findITerm SI] getNet]
  foreach flop $order {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  puts "scan chain $chain: [llength $order] flip-flops in $leaf_count runs of one leaf"
}

# buffers left without loads on the old shift paths
set removed 0
set pass 1
while {$pass} {
  set pass 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set pass 1
    }
  }
}
puts [format "scan hops: %.0f um before, %.0f um after; %d buffers without loads removed" \
  [expr {$hop_before / double($dbu)}] [expr {$hop_after / double($dbu)}] $removed]
estimate_parasitics -placement

# setup and hold repair at both corners
# scan_enable is left free, so that the shift paths get their hold buffers too
set setup_margin 20
set hold_margin 8
set test_enable [get_ports scan_enable]
unset_case_analysis $test_enable
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_case_analysis 0 $test_enable
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
detailed_placement
check_placement -verbose
check_top_constraints

# reports
estimate_parasitics -placement
report_top_paths 6_cts
set repaired [report_corners repaired]
set mix [report_cell_mix]
puts [format "cts: cells %d, cell area %.1f um2, SLVT %.1f%%" \
  [dict get $mix cells] [dict get $mix cell_area] [dict get $mix slvt_pct]]

write_db $::env(TOP_RESULT)
