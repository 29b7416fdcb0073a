# Trial, not run by make: the route stage's ECO on a saved routed top (TOP_ROUTED), in a session of its
# own, as detail.tcl sets it up, written to TOP_RESULT. It serves an ECO that routes nothing, since the
# router routes again only what its own session changed. Run with the top's environment:
#   make -s --eval 'probe: ; env $(TOP_ENV) TOP_ROUTED=<routed database> TOP_RESULT=<top folder>/7_2_eco.odb \
#     TOP_SDC=$(TOP_SDC) openroad -exit -no_init -threads 14 -log <log> flow/ccu_top/trials/eco_saved.tcl' probe TOP=<top folder>
source flow/common/checks.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/corners.tcl
source flow/ccu_top/corners.tcl
source flow/ccu_top/clock_split.tcl
source $::env(TOP_PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow typical fast
foreach {corner libs} [list slow $::env(TOP_SLOW_LIBS) typical $::env(TOP_TYPICAL_LIBS) fast $::env(TOP_FAST_LIBS)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TOP_ROUTED)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* AO221x1_ASAP7*}
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
source $::env(TOP_PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters {SDFH*} -left 2 -right 2
set block [ord::get_db_block]
source flow/ccu_top/eco.tcl
