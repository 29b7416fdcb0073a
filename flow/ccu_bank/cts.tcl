source flow/common/setup.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/settings.tcl
source flow/ccu_bank/corners.tcl

load_corners $::env(BANK_DIR)/5_place.odb $::env(BANK_SDC)
set clock_min_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
check_constraints

# clock wires
# The tree is routed on M4 to M6, so its wires are estimated as M5 rather than the platform's mix.
set_wire_rc -clock -layer M5

# Sign-off holds clock pins to 60 ps at the typical corner, and the tree is built to that at SS.
set clock_slew_limit 60
set_max_transition $clock_slew_limit -clock_path [all_clocks]

# SRAM clock pins
# The tree builder gives macros a tree of their own and balances it coarsely against the registers,
# so the SRAM clock pins are taken off clk here and hung on the register tree afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
foreach macro [block_macros] {
  set pin [$macro findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "[$macro getName]/clk is not on [$clock_net getName]"
  }
  $pin disconnect
  lappend sram_clocks $pin
}

# tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $clock_buffers -root_buf $clock_root_buffer

# Each SRAM gets a buffer of its own, fed from the input net of the nearest leaf buffer, so that it
# sees about the arrival of its neighbouring registers. A BUFx8 drives the 25 fF pin, where a BUFx4
# gave 88 ps of slew at SS (bank run 9) against the 60 ps of the clock slew check. The buffer goes in
# the first row above the macro's halo, since in the channel beside the pin it sat on rails that the
# straps do not reach (1.92 mV of drop with a BUFx8, bank run 10).
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "no leaf buffers of the clock tree"
}
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set macro_name [[$pin getInst] getName]
  set name [string map {/ _} $macro_name]_clock
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] - [to_dbu $macro_halo]}] \
    [expr {[[[$pin getInst] getBBox] yMax] + [to_dbu $macro_halo]}]
  $buffer setPlacementStatus PLACED
  puts [format "sram clock: %s from the input of %s, %.1f um away" $macro_name [$nearest getName] \
    [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
global_connect
detailed_placement

# propagated clocks
# The port budgets count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(BANK_SDC)
estimate_parasitics -placement
report_clock_skew > [stage_report 6_cts_skew.rpt]
set built [report_corners tree]

# setup and hold repair at both corners
# scan_enable is left free here, so that the shift paths from QN to SI get their hold buffers too
# The fakeram's own 50 ps hold is in its Liberty. The hold margin covers the 4 to 6 ps by which flat timing
# at the top reads a partition's hold worse than the partition alone.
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
global_connect
check_supplies $power_net $ground_net
check_constraints

# reports
estimate_parasitics -placement
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > [stage_report 6_cts_setup_$corner.rpt]
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    > [stage_report 6_cts_hold_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report 6_cts_electrical.rpt]
set repaired [report_corners repaired]
set mix [report_cell_mix]
puts [format "cts: cells %d, cell area %.1f um2, SLVT %.1f%%" \
  [dict get $mix cells] [dict get $mix cell_area] [dict get $mix slvt_pct]]

save_stage $::env(BANK_DIR)/6_cts.odb
