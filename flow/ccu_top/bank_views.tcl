# one corner a session, so that each view keeps its own clock-to-output
foreach lib $::env(BANK_LIBS) {
  read_liberty $lib
}
read_db $::env(BANK_DATABASE)
read_sdc $::env(BANK_VIEW_SDC)

# pin transitions
# The view's clock-to-output delays and input margins are scalars, so each input gets its transition here instead
# of an ideal edge. The clock pin takes what the top's column drivers deliver, 27 ps at SS, 20 at TT and 17 at FF
# in top run 9. With an ideal edge the partition's first clock buffer, and so every clocked output, came out 8 ps
# early against flat timing at SS. Data inputs take the kit's 320 ps limit for setup and stay ideal for hold.
set clock_transition [dict get {SS 27 TT 20 FF 17} $::env(BANK_CORNER)]
set_input_transition $clock_transition [get_ports clk]
set_input_transition -max 320 [all_inputs -no_clocks]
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
