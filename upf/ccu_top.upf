upf_version 2.1

set_design_top ccu_top

# supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set always_on -function {power VDD} -function {ground VSS}
create_supply_set switched -function {power VDD_SW} -function {ground VSS}

# power domains
create_power_domain TOP -elements {.}
create_power_domain SWITCHED -elements {u_bank_4 u_bank_5 u_bank_6 u_bank_7}
associate_supply_set always_on -handle TOP.primary
associate_supply_set switched -handle SWITCHED.primary

# VDD_SW is switched off the die by the package regulator, so the design holds no power switch
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_SW -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GROUND 0.0}

create_pst ccu_modes -supplies {VDD VDD_SW VSS}
add_pst_state eight_bank -pst ccu_modes -state {ON ON GROUND}
add_pst_state four_bank -pst ccu_modes -state {ON OFF GROUND}

# isolation
# Every output of banks 4 to 7 enters the always-on top through a kit AND gate (ccu_clamp, u_clamp_4 to
# u_clamp_7) whose other input is north_pass. north_pass is low while the clamps are on and scan_mode is
# low, and the outputs are then held at 0. These gates implement the strategy, so no cell is to be inserted.
set_isolation switched_outputs -domain SWITCHED -applies_to outputs \
  -isolation_signal north_pass -isolation_sense low -clamp_value 0 -location parent

# inputs of the switched banks are driven from the always-on top, and both rails share one voltage, so no level shifter is needed
set_level_shifter switched_inputs -domain SWITCHED -applies_to inputs -no_shift
