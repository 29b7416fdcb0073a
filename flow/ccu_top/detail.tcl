source flow/common/checks.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/corners.tcl
source flow/ccu_top/corners.tcl

set ::clock_tree_built 1
load_top_corners $::env(TOP_START) $::env(TOP_SDC)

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
write_db $::env(TOP_RESULT)
