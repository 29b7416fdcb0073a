# Trial, not run by make: the worst hold paths of a top database, on its global routes or its extraction.
# DB is the database; SPEF, when set, the extraction to read, or else the global routes stored in the
# database are estimated. Run for top run 18 from the repository with the top's environment:
#   make -s --eval 'probe: ; env $(TOP_ENV) DB=<database> SPEF=<spef or empty> TOP_SDC=$(TOP_SDC) \
#     openroad -exit -no_init -threads 1 -log <log> flow/ccu_top/trials/hold_paths.tcl' probe TOP=<top folder>
source flow/common/checks.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/corners.tcl
source flow/ccu_top/corners.tcl
set ::clock_tree_built 1
load_top_corners $::env(DB) $::env(TOP_SDC)
derate_partition_views 2
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) ne ""} {
  source $::env(LAYER_RC)
}
if {$::env(SPEF) ne ""} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
} else {
  estimate_parasitics -global_routing
}
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min -group_path_count 25 -format end -digits 1
  report_checks -corner $corner -path_delay min -to u_front.u_ingress.skid_event[59]\$_DFFE_PP_/D \
    -format full_clock_expanded -digits 1
}
