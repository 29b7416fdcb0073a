set design ccu_bank
set power_net VDD
set ground_net VSS

# floorplan
set utilization 0.53
set utilization_tolerance 0.02
# the plan's 112 by 93 um proportions, which line four partitions and their channels up along the spine
set aspect_ratio [expr {93.0 / 112.0}]
set core_margin 1.08
set site asap7sc7p5t
set macro_master fakeram_256x64
set macro_halo 2.0
set macro_orientations {R0 MY}
set tap_distance 25
set pin_layer M5
set pin_edge top
set min_routing_layer M2
set max_routing_layer M6

# pin groups, west to east along the spine-side edge
set request_pins {req_valid req_clear req_index* req_operands* req_credit}
set control_pins {bank_rst_n inject_single inject_double scan_mode scan_enable scan_in* clk scan_out* count_corrected count_uncorrectable}
set response_pins {rsp_credit rsp_valid rsp_corrected rsp_uncorrectable rsp_index* rsp_record*}

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
# Each SRAM draws its 3 mW through its M4 bars, so the straps over it are four times denser than the core's.
set sram_m5_strap {-width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3}
# The SRAM grid ends half a row inside the placement halo. At the full halo its edge fell on the first
# rail above each macro, which then got no via to M5 and read 3.3 mV of drop (bank run 8).
set sram_grid_halo [expr {$macro_halo - 0.135}]
set supply_pin_layer M6

# scan
set scan_chains 2
set scan_enable_port scan_enable
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band 5.0
# a synchronizer's first stage never starts or ends a chain
set chain_end_excluded {*sync*first*}
# each chain ends on a register that reset clears, so that scan_out is known after reset
set chain_ends {bank_rst_q* u_init.ready*}

# placement
set place_density 0.62
