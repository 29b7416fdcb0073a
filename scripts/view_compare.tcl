set kind $::env(COMPARE_KIND)
set reports $::env(COMPARE_REPORTS)
file mkdir $reports

# libraries and netlists
# kind "view" links the top on the partition's Liberty view, kind "flat" on the partition's own netlist
suppress_msg 1212
foreach library $::env(COMPARE_LIBS) {
  read_liberty $library
}
if {$kind eq "flat"} {
  read_verilog $::env(COMPARE_BANK_NETLIST)
}
read_verilog $::env(COMPARE_TOP_NETLIST)
link_design ccu_top

# parasitics
read_spef $::env(COMPARE_TOP_SPEF)
if {$kind eq "flat"} {
  foreach bank {0 1 2 3 4 5 6 7} {
    read_spef -path u_bank_$bank $::env(COMPARE_BANK_SPEF)
  }
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
# the top's SDC cannot name the SRAMs inside the partitions, so they get the partition's 10% here
if {$kind eq "flat"} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
}

# worst path through each group of partition pins
foreach bank {u_bank_0 u_bank_4} {
  set groups [dict create \
    credit [get_pins $bank/req_credit] \
    response [get_pins $bank/rsp_* -filter "direction == output"] \
    request [get_pins "$bank/req_valid $bank/req_clear $bank/req_index* $bank/req_operands*"] \
    rsp_credit [get_pins $bank/rsp_credit]]
  dict for {group pins} $groups {
    foreach side {max min} {
      report_checks -path_delay $side -through $pins -format full_clock_expanded -fields {cap slew} -digits 2 \
        > $reports/${bank}_${group}_$side.rpt
    }
  }
}
