source flow/common/checks.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/corners.tcl
source flow/ccu_top/corners.tcl
source flow/ccu_top/clock_split.tcl

# three corners, so that the ECO after the route repairs hold at TT as well as at FF
source $::env(TOP_PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow typical fast
foreach {corner libs} [list slow $::env(TOP_SLOW_LIBS) typical $::env(TOP_TYPICAL_LIBS) fast $::env(TOP_FAST_LIBS)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TOP_START)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* AO221x1_ASAP7*}
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
source $::env(TOP_PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters {SDFH*} -left 2 -right 2
set block [ord::get_db_block]

# Nets that share a name with an instance, such as the clock balance buffers', are renamed, since the
# SPEF reader takes such a name for an instance's pin and drops the net's parasitics.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# detailed route on the global route's guides, to the router's own end
# Each pass writes its violations, so that the map of the first pass can be drawn. A trial may stop
# after a given pass (TOP_ROUTE_END_ITER), which make never sets.
set end_iter {}
if {[info exists ::env(TOP_ROUTE_END_ITER)]} {
  set end_iter [list -droute_end_iter $::env(TOP_ROUTE_END_ITER)]
}
repair_antennas
detailed_route -output_drc [stage_report 7_route_drc.rpt] -output_maze [stage_report 7_route_maze.log] \
  -drc_report_iter_step 1 -verbose 1 {*}$end_iter
if {![design_is_routed]} {
  error "design has unrouted nets"
}
global_connect
write_db $::env(TOP_ROUTED)

# The ECO follows in this session. The router routes again only the changes that it was told of in the
# session that routed the design. Started on the saved database, it laid new tracks for every net over
# the old wires and broke the connectivity of 3,563 nets (top run 11b).
source flow/ccu_top/eco.tcl
