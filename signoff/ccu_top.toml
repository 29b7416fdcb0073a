include = "signoff/ccu_top.limits.toml"
design = "design.json"
# the top reads the partitions flat in drc, lvs and gatesim
patience = 3

[[macro]]
name = "fakeram_256x64"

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

# crossings (drafts: confirm against crossings/unlisted.toml of the first whole run)
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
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
sources.VDD = [["M9", 22.193, 34.510], ["M9", 22.193, 40.510], ["M9", 22.193, 46.510], ["M9", 13.860, 34.510], ["M9", 13.860, 40.510], ["M9", 13.860, 46.510], ["M9", 122.189, 34.510], ["M9", 122.189, 40.510], ["M9", 122.189, 46.510], ["M9", 113.856, 34.510], ["M9", 113.856, 40.510], ["M9", 113.856, 46.510], ["M9", 222.185, 34.510], ["M9", 222.185, 40.510], ["M9", 222.185, 46.510], ["M9", 213.852, 34.510], ["M9", 213.852, 40.510], ["M9", 213.852, 46.510], ["M9", 322.181, 34.510], ["M9", 322.181, 40.510], ["M9", 322.181, 46.510], ["M9", 313.848, 34.510], ["M9", 313.848, 40.510], ["M9", 313.848, 46.510], ["M9", 422.177, 34.510], ["M9", 422.177, 40.510], ["M9", 422.177, 46.510], ["M9", 413.844, 34.510], ["M9", 413.844, 40.510], ["M9", 413.844, 46.510], ["M9", 72.191, 84.510], ["M9", 72.191, 90.510], ["M9", 72.191, 96.510], ["M9", 63.858, 84.510], ["M9", 63.858, 90.510], ["M9", 63.858, 96.510], ["M9", 172.187, 84.510], ["M9", 172.187, 90.510], ["M9", 172.187, 96.510], ["M9", 163.854, 84.510], ["M9", 163.854, 90.510], ["M9", 163.854, 96.510], ["M9", 272.183, 84.510], ["M9", 272.183, 90.510], ["M9", 272.183, 96.510], ["M9", 263.850, 84.510], ["M9", 263.850, 90.510], ["M9", 263.850, 96.510], ["M9", 372.179, 84.510], ["M9", 372.179, 90.510], ["M9", 372.179, 96.510], ["M9", 363.846, 84.510], ["M9", 363.846, 90.510], ["M9", 363.846, 96.510]]
sources.VSS = [["M9", 68.027, 34.510], ["M9", 68.027, 40.510], ["M9", 68.027, 46.510], ["M9", 59.694, 34.510], ["M9", 59.694, 40.510], ["M9", 59.694, 46.510], ["M9", 168.023, 34.510], ["M9", 168.023, 40.510], ["M9", 168.023, 46.510], ["M9", 159.690, 34.510], ["M9", 159.690, 40.510], ["M9", 159.690, 46.510], ["M9", 268.019, 34.510], ["M9", 268.019, 40.510], ["M9", 268.019, 46.510], ["M9", 259.686, 34.510], ["M9", 259.686, 40.510], ["M9", 259.686, 46.510], ["M9", 368.015, 34.510], ["M9", 368.015, 40.510], ["M9", 368.015, 46.510], ["M9", 359.682, 34.510], ["M9", 359.682, 40.510], ["M9", 359.682, 46.510], ["M9", 18.029, 84.510], ["M9", 18.029, 90.510], ["M9", 18.029, 96.510], ["M9", 9.696, 84.510], ["M9", 9.696, 90.510], ["M9", 9.696, 96.510], ["M9", 118.025, 84.510], ["M9", 118.025, 90.510], ["M9", 118.025, 96.510], ["M9", 109.692, 84.510], ["M9", 109.692, 90.510], ["M9", 109.692, 96.510], ["M9", 218.021, 84.510], ["M9", 218.021, 90.510], ["M9", 218.021, 96.510], ["M9", 209.688, 84.510], ["M9", 209.688, 90.510], ["M9", 209.688, 96.510], ["M9", 318.017, 84.510], ["M9", 318.017, 90.510], ["M9", 318.017, 96.510], ["M9", 309.684, 84.510], ["M9", 309.684, 90.510], ["M9", 309.684, 96.510], ["M9", 418.013, 84.510], ["M9", 418.013, 90.510], ["M9", 418.013, 96.510], ["M9", 409.680, 84.510], ["M9", 409.680, 90.510], ["M9", 409.680, 96.510], ["M9", 68.027, 134.510], ["M9", 68.027, 140.510], ["M9", 68.027, 146.510], ["M9", 59.694, 134.510], ["M9", 59.694, 140.510], ["M9", 59.694, 146.510], ["M9", 168.023, 134.510], ["M9", 168.023, 140.510], ["M9", 168.023, 146.510], ["M9", 159.690, 134.510], ["M9", 159.690, 140.510], ["M9", 159.690, 146.510], ["M9", 268.019, 134.510], ["M9", 268.019, 140.510], ["M9", 268.019, 146.510], ["M9", 259.686, 134.510], ["M9", 259.686, 140.510], ["M9", 259.686, 146.510], ["M9", 368.015, 134.510], ["M9", 368.015, 140.510], ["M9", 368.015, 146.510], ["M9", 359.682, 134.510], ["M9", 359.682, 140.510], ["M9", 359.682, 146.510], ["M9", 18.029, 184.510], ["M9", 18.029, 190.510], ["M9", 18.029, 196.510], ["M9", 9.696, 184.510], ["M9", 9.696, 190.510], ["M9", 9.696, 196.510], ["M9", 118.025, 184.510], ["M9", 118.025, 190.510], ["M9", 118.025, 196.510], ["M9", 109.692, 184.510], ["M9", 109.692, 190.510], ["M9", 109.692, 196.510], ["M9", 218.021, 184.510], ["M9", 218.021, 190.510], ["M9", 218.021, 196.510], ["M9", 209.688, 184.510], ["M9", 209.688, 190.510], ["M9", 209.688, 196.510], ["M9", 318.017, 184.510], ["M9", 318.017, 190.510], ["M9", 318.017, 196.510], ["M9", 309.684, 184.510], ["M9", 309.684, 190.510], ["M9", 309.684, 196.510], ["M9", 418.013, 184.510], ["M9", 418.013, 190.510], ["M9", 418.013, 196.510], ["M9", 409.680, 184.510], ["M9", 409.680, 190.510], ["M9", 409.680, 196.510]]
sources.VDD_SW = [["M9", 22.193, 134.510], ["M9", 22.193, 140.510], ["M9", 22.193, 146.510], ["M9", 13.860, 134.510], ["M9", 13.860, 140.510], ["M9", 13.860, 146.510], ["M9", 122.189, 134.510], ["M9", 122.189, 140.510], ["M9", 122.189, 146.510], ["M9", 113.856, 134.510], ["M9", 113.856, 140.510], ["M9", 113.856, 146.510], ["M9", 222.185, 134.510], ["M9", 222.185, 140.510], ["M9", 222.185, 146.510], ["M9", 213.852, 134.510], ["M9", 213.852, 140.510], ["M9", 213.852, 146.510], ["M9", 322.181, 134.510], ["M9", 322.181, 140.510], ["M9", 322.181, 146.510], ["M9", 313.848, 134.510], ["M9", 313.848, 140.510], ["M9", 313.848, 146.510], ["M9", 422.177, 134.510], ["M9", 422.177, 140.510], ["M9", 422.177, 146.510], ["M9", 413.844, 134.510], ["M9", 413.844, 140.510], ["M9", 413.844, 146.510], ["M9", 72.191, 184.510], ["M9", 72.191, 190.510], ["M9", 72.191, 196.510], ["M9", 63.858, 184.510], ["M9", 63.858, 190.510], ["M9", 63.858, 196.510], ["M9", 172.187, 184.510], ["M9", 172.187, 190.510], ["M9", 172.187, 196.510], ["M9", 163.854, 184.510], ["M9", 163.854, 190.510], ["M9", 163.854, 196.510], ["M9", 272.183, 184.510], ["M9", 272.183, 190.510], ["M9", 272.183, 196.510], ["M9", 263.850, 184.510], ["M9", 263.850, 190.510], ["M9", 263.850, 196.510], ["M9", 372.179, 184.510], ["M9", 372.179, 190.510], ["M9", 372.179, 196.510], ["M9", 363.846, 184.510], ["M9", 363.846, 190.510], ["M9", 363.846, 196.510]]
