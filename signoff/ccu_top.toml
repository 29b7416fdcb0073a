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
sources.VDD = [["M9", 22.193, 50.980], ["M9", 22.193, 56.980], ["M9", 22.193, 62.980], ["M9", 13.860, 50.980], ["M9", 13.860, 56.980], ["M9", 13.860, 62.980], ["M9", 122.189, 50.980], ["M9", 122.189, 56.980], ["M9", 122.189, 62.980], ["M9", 113.856, 50.980], ["M9", 113.856, 56.980], ["M9", 113.856, 62.980], ["M9", 222.185, 50.980], ["M9", 222.185, 56.980], ["M9", 222.185, 62.980], ["M9", 213.852, 50.980], ["M9", 213.852, 56.980], ["M9", 213.852, 62.980], ["M9", 322.181, 50.980], ["M9", 322.181, 56.980], ["M9", 322.181, 62.980], ["M9", 313.848, 50.980], ["M9", 313.848, 56.980], ["M9", 313.848, 62.980], ["M9", 422.177, 50.980], ["M9", 422.177, 56.980], ["M9", 422.177, 62.980], ["M9", 413.844, 50.980], ["M9", 413.844, 56.980], ["M9", 413.844, 62.980], ["M9", 72.191, 100.980], ["M9", 72.191, 106.980], ["M9", 72.191, 112.980], ["M9", 63.858, 100.980], ["M9", 63.858, 106.980], ["M9", 63.858, 112.980], ["M9", 172.187, 100.980], ["M9", 172.187, 106.980], ["M9", 172.187, 112.980], ["M9", 163.854, 100.980], ["M9", 163.854, 106.980], ["M9", 163.854, 112.980], ["M9", 272.183, 100.980], ["M9", 272.183, 106.980], ["M9", 272.183, 112.980], ["M9", 263.850, 100.980], ["M9", 263.850, 106.980], ["M9", 263.850, 112.980], ["M9", 372.179, 100.980], ["M9", 372.179, 106.980], ["M9", 372.179, 112.980], ["M9", 363.846, 100.980], ["M9", 363.846, 106.980], ["M9", 363.846, 112.980]]
sources.VSS = [["M9", 68.027, 50.980], ["M9", 68.027, 56.980], ["M9", 68.027, 62.980], ["M9", 59.694, 50.980], ["M9", 59.694, 56.980], ["M9", 59.694, 62.980], ["M9", 168.023, 50.980], ["M9", 168.023, 56.980], ["M9", 168.023, 62.980], ["M9", 159.690, 50.980], ["M9", 159.690, 56.980], ["M9", 159.690, 62.980], ["M9", 268.019, 50.980], ["M9", 268.019, 56.980], ["M9", 268.019, 62.980], ["M9", 259.686, 50.980], ["M9", 259.686, 56.980], ["M9", 259.686, 62.980], ["M9", 368.015, 50.980], ["M9", 368.015, 56.980], ["M9", 368.015, 62.980], ["M9", 359.682, 50.980], ["M9", 359.682, 56.980], ["M9", 359.682, 62.980], ["M9", 18.029, 100.980], ["M9", 18.029, 106.980], ["M9", 18.029, 112.980], ["M9", 9.696, 100.980], ["M9", 9.696, 106.980], ["M9", 9.696, 112.980], ["M9", 118.025, 100.980], ["M9", 118.025, 106.980], ["M9", 118.025, 112.980], ["M9", 109.692, 100.980], ["M9", 109.692, 106.980], ["M9", 109.692, 112.980], ["M9", 218.021, 100.980], ["M9", 218.021, 106.980], ["M9", 218.021, 112.980], ["M9", 209.688, 100.980], ["M9", 209.688, 106.980], ["M9", 209.688, 112.980], ["M9", 318.017, 100.980], ["M9", 318.017, 106.980], ["M9", 318.017, 112.980], ["M9", 309.684, 100.980], ["M9", 309.684, 106.980], ["M9", 309.684, 112.980], ["M9", 418.013, 100.980], ["M9", 418.013, 106.980], ["M9", 418.013, 112.980], ["M9", 409.680, 100.980], ["M9", 409.680, 106.980], ["M9", 409.680, 112.980], ["M9", 68.027, 150.980], ["M9", 68.027, 156.980], ["M9", 68.027, 162.980], ["M9", 59.694, 150.980], ["M9", 59.694, 156.980], ["M9", 59.694, 162.980], ["M9", 168.023, 150.980], ["M9", 168.023, 156.980], ["M9", 168.023, 162.980], ["M9", 159.690, 150.980], ["M9", 159.690, 156.980], ["M9", 159.690, 162.980], ["M9", 268.019, 150.980], ["M9", 268.019, 156.980], ["M9", 268.019, 162.980], ["M9", 259.686, 150.980], ["M9", 259.686, 156.980], ["M9", 259.686, 162.980], ["M9", 368.015, 150.980], ["M9", 368.015, 156.980], ["M9", 368.015, 162.980], ["M9", 359.682, 150.980], ["M9", 359.682, 156.980], ["M9", 359.682, 162.980], ["M9", 18.029, 200.980], ["M9", 18.029, 206.980], ["M9", 18.029, 212.980], ["M9", 9.696, 200.980], ["M9", 9.696, 206.980], ["M9", 9.696, 212.980], ["M9", 118.025, 200.980], ["M9", 118.025, 206.980], ["M9", 118.025, 212.980], ["M9", 109.692, 200.980], ["M9", 109.692, 206.980], ["M9", 109.692, 212.980], ["M9", 218.021, 200.980], ["M9", 218.021, 206.980], ["M9", 218.021, 212.980], ["M9", 209.688, 200.980], ["M9", 209.688, 206.980], ["M9", 209.688, 212.980], ["M9", 318.017, 200.980], ["M9", 318.017, 206.980], ["M9", 318.017, 212.980], ["M9", 309.684, 200.980], ["M9", 309.684, 206.980], ["M9", 309.684, 212.980], ["M9", 418.013, 200.980], ["M9", 418.013, 206.980], ["M9", 418.013, 212.980], ["M9", 409.680, 200.980], ["M9", 409.680, 206.980], ["M9", 409.680, 212.980]]
sources.VDD_SW = [["M9", 22.193, 150.980], ["M9", 22.193, 156.980], ["M9", 22.193, 162.980], ["M9", 13.860, 150.980], ["M9", 13.860, 156.980], ["M9", 13.860, 162.980], ["M9", 122.189, 150.980], ["M9", 122.189, 156.980], ["M9", 122.189, 162.980], ["M9", 113.856, 150.980], ["M9", 113.856, 156.980], ["M9", 113.856, 162.980], ["M9", 222.185, 150.980], ["M9", 222.185, 156.980], ["M9", 222.185, 162.980], ["M9", 213.852, 150.980], ["M9", 213.852, 156.980], ["M9", 213.852, 162.980], ["M9", 322.181, 150.980], ["M9", 322.181, 156.980], ["M9", 322.181, 162.980], ["M9", 313.848, 150.980], ["M9", 313.848, 156.980], ["M9", 313.848, 162.980], ["M9", 422.177, 150.980], ["M9", 422.177, 156.980], ["M9", 422.177, 162.980], ["M9", 413.844, 150.980], ["M9", 413.844, 156.980], ["M9", 413.844, 162.980], ["M9", 72.191, 200.980], ["M9", 72.191, 206.980], ["M9", 72.191, 212.980], ["M9", 63.858, 200.980], ["M9", 63.858, 206.980], ["M9", 63.858, 212.980], ["M9", 172.187, 200.980], ["M9", 172.187, 206.980], ["M9", 172.187, 212.980], ["M9", 163.854, 200.980], ["M9", 163.854, 206.980], ["M9", 163.854, 212.980], ["M9", 272.183, 200.980], ["M9", 272.183, 206.980], ["M9", 272.183, 212.980], ["M9", 263.850, 200.980], ["M9", 263.850, 206.980], ["M9", 263.850, 212.980], ["M9", 372.179, 200.980], ["M9", 372.179, 206.980], ["M9", 372.179, 212.980], ["M9", 363.846, 200.980], ["M9", 363.846, 206.980], ["M9", 363.846, 212.980]]
