source flow/common/setup.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/settings.tcl
source flow/ccu_bank/corners.tcl

# three corners, so that the ECO after the route judges hold at TT as well as at FF
define_corners slow typical fast
foreach {corner libs} [list slow $::env(LIB_FILES) typical $::env(BANK_TYPICAL_LIBS) \
  fast [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(BANK_DIR)/7_1_grt.odb
apply_dont_use
set ::clock_tree_built 1
read_constraints $::env(BANK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set clock_min_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set block [ord::get_db_block]

# antennas
# ASAP7's technology LEF states no antenna rules, so this normally finds nothing
repair_antennas
check_antennas -report_file [stage_report 7_antenna_grt.rpt]

# detailed route
detailed_route -output_drc [stage_report 7_route_drc.rpt] -output_maze [stage_report 7_route_maze.log] \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file [stage_report 7_antenna.rpt]
if {![design_is_routed]} {
  error "design has unrouted nets"
}
global_connect
check_supplies $power_net $ground_net
save_stage $::env(BANK_DIR)/7_route.odb

# The ECO follows in this session, because the router routes again only the changes made in the
# session that routed the design. Started on the saved database, it reached 121,080 violations 30% into
# its first pass on bank run 12.
source flow/ccu_bank/eco.tcl
