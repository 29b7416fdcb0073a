source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/ccu_bank/settings.tcl

load_stage $::env(BANK_DIR)/3_pdn.odb $::env(BANK_SDC)

# scan flip-flops
set flops [swap_scan_flops [port_net $scan_enable_port]]
puts "scan: [llength $flops] flip-flops swapped to SDFH"
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    error "[$inst getName] ($name) has no scan twin and would stay off the chains"
  }
}

# chains
# a quick placement gives the flops the places that the chains are ordered by
global_placement -density $place_density
set channel [open [stage_report scan_chains.rpt] w]
puts $channel [format "%-6s %6s  %s" chain flops "first, last"]
foreach chain [stitch_scan_chains $flops $scan_chains $scan_in_port $scan_out_port $scan_band $chain_end_excluded $chain_ends] {
  lassign $chain index length first last
  puts [format "scan chain %d: %d flops, %s .. %s" $index $length $first $last]
  puts $channel [format "%-6d %6d  %s, %s" $index $length $first $last]
}
close $channel

# the cells are not legal yet, so only the supply nets are checked here, not the grid
global_connect
check_supplies $power_net $ground_net 0
check_constraints
save_stage $::env(BANK_DIR)/4_scan.odb
