source flow/common/setup.tcl
source flow/ccu_bank/settings.tcl

load_stage $::env(BANK_DIR)/2_floorplan.odb $::env(BANK_SDC)

# supplies
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# the SRAMs' supply pins are M4 bars across the whole macro, reached from M5 straps of their own
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master -halo [lrepeat 4 $sram_grid_halo]
add_pdn_stripe -grid sram -layer M5 {*}$sram_m5_strap
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_supplies $power_net $ground_net
save_stage $::env(BANK_DIR)/3_pdn.odb
