include = "signoff/ccu_bank.limits.toml"
design = "designs/ccu_bank.json"

[files]
synth = "build/ccu_bank/1_synth.v"
odb = "build/ccu_bank/8_final.odb"
gds = "build/ccu_bank/ccu_bank.gds"

[[mode]]
name = "functional"
sdc = ["constraints/ccu_bank.functional.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ccu_bank.scan_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
# the project's model stores a write as the macro does and checks the order of every access
model = ["tests/fakeram_256x64.sv"]

# Every SRAM counts its full-rate 3 mW. The fakeram's Liberty gives 2.42 mW an instance on the workload run
# (9.69 mW for four, sign-off power of bank run 7), and this figure is added to it.
[power]
macro_mw.fakeram_256x64 = 0.58

# the partition's own ports, which the top's bench sees only through the column merges
# In the third run the macro model inverts record bit 7 (Hamming position 12) of record 346, a single
# error that INJECT can't place.
[[extra_bench]]
top = "ccu_bank_tb"
files = ["tb/ccu_model.sv", "tb/ccu_bank_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3 +upset_macro=dut.u_sram_2.u_macro +upset_address=90 +upset_bit=7 +upset_ns=1000"]

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops and both chains are put in by the flow after synthesis"

# partition port budgets, derived from the cross-boundary paths in the specification
[[timing.port]]
name = "req_credit"
modes = ["functional"]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "count_*"
modes = ["functional"]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["functional"]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["functional"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
