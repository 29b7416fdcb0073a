source flow/common/checks.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/corners.tcl
source flow/ccu_top/corners.tcl

set ::clock_tree_built 1
load_top_corners $::env(TOP_START) $::env(TOP_SDC)

# detailed route on the global route's guides
# The first pass over top run 8 took 64 minutes on 8 threads and the second was not a third done after
# 35 more, so the top's route ends with the router's iteration that ccu_top.mk gives, counted from 0,
# and what is left is listed and goes to the ECO stage.
repair_antennas
detailed_route -output_drc [stage_report 7_route_drc.rpt] -output_maze [stage_report 7_route_maze.log] \
  -droute_end_iter $::env(TOP_ROUTE_PASSES) -verbose 1
if {![design_is_routed]} {
  error "design has unrouted nets"
}
global_connect
write_db $::env(TOP_RESULT)
