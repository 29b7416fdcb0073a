source $::env(TOP_PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)
set design [[ord::get_db_block] getName]
set output $::env(HANDOFF_DIR)

# netlist, layout abstract and SPEF
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
if {$::env(HANDOFF_NETLIST) ne ""} {
  write_verilog -remove_cells $fill_cells $output/$design.v
}
if {$::env(HANDOFF_ABSTRACT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $output/$design.lef
}
if {$::env(HANDOFF_CORNER) eq ""} {
  exit
}

# timing model of one corner
# The partitions are timed by their own Liberty views. The SDC has no driving cell, because
# write_timing_model would count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name ${design}_$corner -cell_name $design $output/${design}_$corner.lib
