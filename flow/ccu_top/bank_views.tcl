# one corner a session, so that each view keeps its own clock-to-output
foreach lib $::env(BANK_LIBS) {
  read_liberty $lib
}
read_db $::env(BANK_DATABASE)
read_sdc $::env(BANK_VIEW_SDC)
source $::env(TOP_PLATFORM_DIR)/setRC.tcl

# the routed partition's extracted parasitics, or estimates on a placed one
if {$::env(BANK_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(BANK_SPEF)
  report_parasitic_annotation
} else {
  estimate_parasitics -placement
}

set corner $::env(BANK_CORNER)
write_timing_model -library_name ccu_bank_$corner -cell_name ccu_bank $::env(TOP_VIEWS)/ccu_bank_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/ccu_bank.lef
}

# logic power of one bank at SS for the top's IR estimate, SRAMs left out since each counts 3 mW
if {$corner eq "SS"} {
  set_power_activity -global -activity 0.1
  report_power > $::env(TOP_VIEWS)/ccu_bank_power_SS.rpt
}
