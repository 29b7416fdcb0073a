source flow/common/checks.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/corners.tcl
source flow/ccu_top/corners.tcl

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
detailed_placement

# propagated clocks
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
estimate_parasitics -placement

# partition insertion delay, from the slow view's clk pin
set view [lsearch -inline -glob $::env(TOP_SLOW_LIBS) *ccu_bank_SS.lib]
set channel [open $view]
set text [read $channel]
close $channel
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> bank_insertion]} {
  error "no max_clock_tree_path on clk in $view"
}

# mean arrival at the top's own registers
set total 0.0
set count 0
set earliest 1e9
set latest 0.0
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set total [expr {$total + $arrival}]
  set earliest [expr {min($earliest, $arrival)}]
  set latest [expr {max($latest, $arrival)}]
  incr count
}
puts [format "top register clock arrival: %.1f to %.1f ps" $earliest $latest]
set register_latency [expr {$total / $count}]
set target [expr {$register_latency - $bank_insertion}]
puts [format "top registers: %d, mean clock arrival %.1f ps; partition insertion %.1f ps, target at clk pins %.1f ps" \
  $count $register_latency $bank_insertion $target]

# partition clock trunk
# The eight clk pins get a small tree of their own from the input of the registers' root buffer, so
# that they are clocked ahead of the top's registers by about the partitions' insertion delay. Banks
# n and n+4 face each other across the spine, so each column of two pins gets one buffer, fed by a
# buffer for each half of the spine. Halves hung straight on the root's input net slowed the root
# buffer by 50 ps and left 134 ps between the gated and the ungated registers (top run 7).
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
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] && [cell_kind [[$iterm getInst] getMaster]] eq "buffer"} {
    set tap_driver [$iterm getInst]
    set tap_net [[$tap_driver findITerm A] getNet]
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
set trunk_net [trunk_buffer partition_clock_root $tap_net $root_x $root_y]
dict for {half xy} $halves {
  lassign $xy x y
  set half_net [trunk_buffer partition_clock_half_[lindex $half 0] $trunk_net $x $y]
  foreach column $half {
    lassign [mean_xy [dict get $columns $column]] x y
    set column_net [trunk_buffer partition_clock_column_$column $half_net $x $y]
    foreach member [dict get $columns $column] {
      [lindex $member 0] connect $column_net
    }
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach pin $bank_clocks {
  set name "[[$pin getInst] getName]/clk"
  puts [format "%s: clock arrival %.1f ps, target %.1f ps" $name [get_property [get_pins $name] arrival_max_rise] $target]
}
report_clock_skew -digits 1 > [stage_report 6_cts_skew.rpt]
report_clock_latency -include_internal_latency -digits 1 > [stage_report 6_cts_latency.rpt]
set built [report_corners tree]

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
