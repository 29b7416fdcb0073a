include = "signoff/ccu_top.limits.toml"
design = "design.json"
# the top reads the partitions flat in drc, lvs and gatesim
patience = 3

[[macro]]
name = "fakeram_256x64"
# the project's model stores a write as the macro does and checks the order of every access
model = ["tests/fakeram_256x64.sv"]

[files]
synth = "build/ccu_top/1_synth.v"
odb = "build/ccu_top/8_final.odb"
gds = "build/ccu_top/ccu_top.gds"

[[mode]]
name = "eight_bank"
sdc = ["constraints/ccu_top.eight_bank.sdc"]

[[mode]]
name = "four_bank"
sdc = ["constraints/ccu_top.four_bank.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ccu_top.scan_shift.sdc"]

# views written by `make views-top` from the routed partition, one corner a session
[[macro]]
name = "ccu_bank"
lef = "build/ccu_top/views/ccu_bank.lef"
gds = "build/ccu_bank/ccu_bank.gds"
lib = { slow = "build/ccu_top/views/ccu_bank_SS.lib", typical = "build/ccu_top/views/ccu_bank_TT.lib", fast = "build/ccu_top/views/ccu_bank_FF.lib" }

# ports that the locked limits leave out of the functional modes (without these, sdc fails on driver,
# input_delay, output_delay and load for scan_*, clk, ring_clk, rst_n, ring_rst_n)
[[timing.port]]
name = "scan_*"
modes = ["eight_bank", "four_bank"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*clk"
modes = ["eight_bank", "four_bank"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
modes = ["eight_bank", "four_bank"]
driver = "BUFx2_ASAP7_75t_L"

# the top's own chains 16 to 20 are stitched after synthesis (flow/ccu_top/scan.tcl)
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains 16 to 20 of the top are stitched by the scan stage; the RTL ties their scan_out bits low"

# structure
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[112]", "s_axis_tdata[113]", "s_axis_tdata[114]", "s_axis_tdata[115]", "s_axis_tdata[116]", "s_axis_tdata[117]", "s_axis_tdata[118]", "s_axis_tdata[119]", "s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]", "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]"]
reason = "an event carries no field in bits 15:12 and 127:112, which the front end ignores by the interface"

[[allow]]
what = "constant_output"
names = ["egress_data[134]", "egress_data[135]"]
reason = "bits 135:134 of an egress beat are zero by the interface"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_reset.u_core_sync.*", "u_reset.u_ring_sync.*", "u_reset.u_core_to_ring_sync.*"]
modes = ["eight_bank", "four_bank"]
reason = "both resets assert asynchronously and release through the two-flip-flop synchronizers of the reset unit"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["scan_shift"]
reason = "scan_mode bypasses the reset synchronizers in test"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_control.ring_acknowledge"]
reason = "four-phase request and acknowledge of the register ring, each through a two-flip-flop ccu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.request_address", "u_ring.request_data", "u_control.ring_read_data"]
reason = "held stable from before the request rises until the acknowledge is seen, and sampled only behind the synchronized handshake"

[power]
mode = "eight_bank"
# bump feed points: three points on each M9 strap of the bump's own net under its 16 um pad,
# written by flow/ccu_top/pdn.tcl to build/ccu_top/power_sources.toml (pasted below)
sources.VDD = [["M9", 22.193, 3.140], ["M9", 22.193, 9.140], ["M9", 22.193, 15.140], ["M9", 13.860, 3.140], ["M9", 13.860, 9.140], ["M9", 13.860, 15.140], ["M9", 122.189, 3.140], ["M9", 122.189, 9.140], ["M9", 122.189, 15.140], ["M9", 113.856, 3.140], ["M9", 113.856, 9.140], ["M9", 113.856, 15.140], ["M9", 222.185, 3.140], ["M9", 222.185, 9.140], ["M9", 222.185, 15.140], ["M9", 213.852, 3.140], ["M9", 213.852, 9.140], ["M9", 213.852, 15.140], ["M9", 322.181, 3.140], ["M9", 322.181, 9.140], ["M9", 322.181, 15.140], ["M9", 313.848, 3.140], ["M9", 313.848, 9.140], ["M9", 313.848, 15.140], ["M9", 422.177, 3.140], ["M9", 422.177, 9.140], ["M9", 422.177, 15.140], ["M9", 413.844, 3.140], ["M9", 413.844, 9.140], ["M9", 413.844, 15.140], ["M9", 72.191, 53.140], ["M9", 72.191, 59.140], ["M9", 72.191, 65.140], ["M9", 63.858, 53.140], ["M9", 63.858, 59.140], ["M9", 63.858, 65.140], ["M9", 172.187, 53.140], ["M9", 172.187, 59.140], ["M9", 172.187, 65.140], ["M9", 163.854, 53.140], ["M9", 163.854, 59.140], ["M9", 163.854, 65.140], ["M9", 272.183, 53.140], ["M9", 272.183, 59.140], ["M9", 272.183, 65.140], ["M9", 263.850, 53.140], ["M9", 263.850, 59.140], ["M9", 263.850, 65.140], ["M9", 372.179, 53.140], ["M9", 372.179, 59.140], ["M9", 372.179, 65.140], ["M9", 363.846, 53.140], ["M9", 363.846, 59.140], ["M9", 363.846, 65.140], ["M9", 22.193, 103.140], ["M9", 22.193, 109.140], ["M9", 22.193, 115.140], ["M9", 13.860, 103.140], ["M9", 13.860, 109.140], ["M9", 13.860, 115.140], ["M9", 122.189, 103.140], ["M9", 122.189, 109.140], ["M9", 122.189, 115.140], ["M9", 113.856, 103.140], ["M9", 113.856, 109.140], ["M9", 113.856, 115.140], ["M9", 222.185, 103.140], ["M9", 222.185, 109.140], ["M9", 222.185, 115.140], ["M9", 213.852, 103.140], ["M9", 213.852, 109.140], ["M9", 213.852, 115.140], ["M9", 322.181, 103.140], ["M9", 322.181, 109.140], ["M9", 322.181, 115.140], ["M9", 313.848, 103.140], ["M9", 313.848, 109.140], ["M9", 313.848, 115.140], ["M9", 422.177, 103.140], ["M9", 422.177, 109.140], ["M9", 422.177, 115.140], ["M9", 413.844, 103.140], ["M9", 413.844, 109.140], ["M9", 413.844, 115.140]]
sources.VSS = [["M9", 68.027, 3.140], ["M9", 68.027, 9.140], ["M9", 68.027, 15.140], ["M9", 59.694, 3.140], ["M9", 59.694, 9.140], ["M9", 59.694, 15.140], ["M9", 168.023, 3.140], ["M9", 168.023, 9.140], ["M9", 168.023, 15.140], ["M9", 159.690, 3.140], ["M9", 159.690, 9.140], ["M9", 159.690, 15.140], ["M9", 268.019, 3.140], ["M9", 268.019, 9.140], ["M9", 268.019, 15.140], ["M9", 259.686, 3.140], ["M9", 259.686, 9.140], ["M9", 259.686, 15.140], ["M9", 368.015, 3.140], ["M9", 368.015, 9.140], ["M9", 368.015, 15.140], ["M9", 359.682, 3.140], ["M9", 359.682, 9.140], ["M9", 359.682, 15.140], ["M9", 18.029, 53.140], ["M9", 18.029, 59.140], ["M9", 18.029, 65.140], ["M9", 9.696, 53.140], ["M9", 9.696, 59.140], ["M9", 9.696, 65.140], ["M9", 118.025, 53.140], ["M9", 118.025, 59.140], ["M9", 118.025, 65.140], ["M9", 109.692, 53.140], ["M9", 109.692, 59.140], ["M9", 109.692, 65.140], ["M9", 218.021, 53.140], ["M9", 218.021, 59.140], ["M9", 218.021, 65.140], ["M9", 209.688, 53.140], ["M9", 209.688, 59.140], ["M9", 209.688, 65.140], ["M9", 318.017, 53.140], ["M9", 318.017, 59.140], ["M9", 318.017, 65.140], ["M9", 309.684, 53.140], ["M9", 309.684, 59.140], ["M9", 309.684, 65.140], ["M9", 418.013, 53.140], ["M9", 418.013, 59.140], ["M9", 418.013, 65.140], ["M9", 409.680, 53.140], ["M9", 409.680, 59.140], ["M9", 409.680, 65.140], ["M9", 68.027, 103.140], ["M9", 68.027, 109.140], ["M9", 68.027, 115.140], ["M9", 59.694, 103.140], ["M9", 59.694, 109.140], ["M9", 59.694, 115.140], ["M9", 168.023, 103.140], ["M9", 168.023, 109.140], ["M9", 168.023, 115.140], ["M9", 159.690, 103.140], ["M9", 159.690, 109.140], ["M9", 159.690, 115.140], ["M9", 268.019, 103.140], ["M9", 268.019, 109.140], ["M9", 268.019, 115.140], ["M9", 259.686, 103.140], ["M9", 259.686, 109.140], ["M9", 259.686, 115.140], ["M9", 368.015, 103.140], ["M9", 368.015, 109.140], ["M9", 368.015, 115.140], ["M9", 359.682, 103.140], ["M9", 359.682, 109.140], ["M9", 359.682, 115.140], ["M9", 18.029, 153.140], ["M9", 18.029, 159.140], ["M9", 18.029, 165.140], ["M9", 9.696, 153.140], ["M9", 9.696, 159.140], ["M9", 9.696, 165.140], ["M9", 118.025, 153.140], ["M9", 118.025, 159.140], ["M9", 118.025, 165.140], ["M9", 109.692, 153.140], ["M9", 109.692, 159.140], ["M9", 109.692, 165.140], ["M9", 218.021, 153.140], ["M9", 218.021, 159.140], ["M9", 218.021, 165.140], ["M9", 209.688, 153.140], ["M9", 209.688, 159.140], ["M9", 209.688, 165.140], ["M9", 318.017, 153.140], ["M9", 318.017, 159.140], ["M9", 318.017, 165.140], ["M9", 309.684, 153.140], ["M9", 309.684, 159.140], ["M9", 309.684, 165.140], ["M9", 418.013, 153.140], ["M9", 418.013, 159.140], ["M9", 418.013, 165.140], ["M9", 409.680, 153.140], ["M9", 409.680, 159.140], ["M9", 409.680, 165.140], ["M9", 68.027, 203.140], ["M9", 68.027, 209.140], ["M9", 68.027, 215.140], ["M9", 59.694, 203.140], ["M9", 59.694, 209.140], ["M9", 59.694, 215.140], ["M9", 168.023, 203.140], ["M9", 168.023, 209.140], ["M9", 168.023, 215.140], ["M9", 159.690, 203.140], ["M9", 159.690, 209.140], ["M9", 159.690, 215.140], ["M9", 268.019, 203.140], ["M9", 268.019, 209.140], ["M9", 268.019, 215.140], ["M9", 259.686, 203.140], ["M9", 259.686, 209.140], ["M9", 259.686, 215.140], ["M9", 368.015, 203.140], ["M9", 368.015, 209.140], ["M9", 368.015, 215.140], ["M9", 359.682, 203.140], ["M9", 359.682, 209.140], ["M9", 359.682, 215.140]]
sources.VDD_SW = [["M9", 72.191, 153.140], ["M9", 72.191, 159.140], ["M9", 72.191, 165.140], ["M9", 63.858, 153.140], ["M9", 63.858, 159.140], ["M9", 63.858, 165.140], ["M9", 172.187, 153.140], ["M9", 172.187, 159.140], ["M9", 172.187, 165.140], ["M9", 163.854, 153.140], ["M9", 163.854, 159.140], ["M9", 163.854, 165.140], ["M9", 272.183, 153.140], ["M9", 272.183, 159.140], ["M9", 272.183, 165.140], ["M9", 263.850, 153.140], ["M9", 263.850, 159.140], ["M9", 263.850, 165.140], ["M9", 372.179, 153.140], ["M9", 372.179, 159.140], ["M9", 372.179, 165.140], ["M9", 363.846, 153.140], ["M9", 363.846, 159.140], ["M9", 363.846, 165.140], ["M9", 22.193, 203.140], ["M9", 22.193, 209.140], ["M9", 22.193, 215.140], ["M9", 13.860, 203.140], ["M9", 13.860, 209.140], ["M9", 13.860, 215.140], ["M9", 122.189, 203.140], ["M9", 122.189, 209.140], ["M9", 122.189, 215.140], ["M9", 113.856, 203.140], ["M9", 113.856, 209.140], ["M9", 113.856, 215.140], ["M9", 222.185, 203.140], ["M9", 222.185, 209.140], ["M9", 222.185, 215.140], ["M9", 213.852, 203.140], ["M9", 213.852, 209.140], ["M9", 213.852, 215.140], ["M9", 322.181, 203.140], ["M9", 322.181, 209.140], ["M9", 322.181, 215.140], ["M9", 313.848, 203.140], ["M9", 313.848, 209.140], ["M9", 313.848, 215.140], ["M9", 422.177, 203.140], ["M9", 422.177, 209.140], ["M9", 422.177, 215.140], ["M9", 413.844, 203.140], ["M9", 413.844, 209.140], ["M9", 413.844, 215.140]]
