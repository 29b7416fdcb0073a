source flow/common/setup.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/settings.tcl
source flow/ccu_bank/corners.tcl

set ::clock_tree_built 1
load_corners $::env(BANK_DIR)/7_2_eco.odb $::env(BANK_SDC)

# fill
# every threshold flavour needs its own fill, because a gap takes the implant of its neighbours
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies $power_net $ground_net

# database, DEF and netlist
# these are written ahead of extraction, which drops the router's patches
save_stage $::env(BANK_DIR)/8_final.odb
write_def $::env(BANK_DIR)/8_final.def
write_verilog -remove_cells $fill_cells $::env(BANK_DIR)/8_final.v

# extraction and reports
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BANK_DIR)/8_final.spef
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > [stage_report 8_final_setup_$corner.rpt]
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    > [stage_report 8_final_hold_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report 8_final_electrical.rpt]
report_clock_skew > [stage_report 8_final_skew.rpt]
report_corners final
set mix [report_cell_mix]
report_design_area

# stream setup
# KLayout reads the LEFs named in the technology file relative to the DEF's folder.
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt --output $::env(BANK_DIR)/klayout.lyt \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) --reference-dir $::env(BANK_DIR)
