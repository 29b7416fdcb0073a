source flow/common/checks.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/corners.tcl
source flow/ccu_top/corners.tcl

set ::clock_tree_built 1
load_top_corners $::env(TOP_START) $::env(TOP_SDC)

# Nets that share a name with an instance, such as the partition clock trunk's, are renamed, since
# Verilog readers reject a cell and a signal of one name.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# fill in the spine rows
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# database, DEF and netlist
# these are written ahead of extraction, which drops the router's patches
write_db $::env(TOP_RESULT)
write_def $::env(TOP_DIR)/8_final.def
write_verilog -remove_cells $fill_cells $::env(TOP_DIR)/8_final.v

# extraction and reports
extract_parasitics -ext_model_file $::env(TOP_PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_DIR)/8_final.spef
read_spef $::env(TOP_DIR)/8_final.spef
report_top_paths 8_final
report_clock_skew -digits 1 > [stage_report 8_final_skew.rpt]
report_corners final
set mix [report_cell_mix]
report_design_area

# stream setup
# KLayout reads the LEFs named in the technology file relative to the DEF's folder.
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::env(TOP_PLATFORM_DIR)/KLayout/asap7.lyt --output $::env(TOP_DIR)/klayout.lyt \
  --lef-files {*}$::env(TOP_LEFS) --reference-dir $::env(TOP_DIR)
