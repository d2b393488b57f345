include = "signoff/qrd_partition.limits.toml"
design = "designs/qrd_partition.json"

[[mode]]
name = "func"
sdc = ["constraints/qrd_partition.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/qrd_partition.scan_shift.sdc"]

[files]
synth = "build/synth/qrd_partition/synth.v"
def = "build/layout/qrd_partition/final.def"
gds = "build/layout/qrd_partition/final.gds"

# port budgets, derived in the partition budget document
[[timing.port]]
name = ["in_valid", "in_data", "in_tag", "out_valid", "out_data", "out_tag", "out_advance"]
input_ns = [0.0, 0.583]
output_ns = [0.0, 0.583]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["ft_in", "ft_out", "credit_return", "rst_n"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["clk", "scan_en"]
driver = "BUFx4f_ASAP7_75t_L"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of each scan chain segment, transparent while their clock is low, hold the last bit through the high phase for the next segment"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement, and the RTL ties scan_out low"

# power of release 1.4, at TT on the workload
[[goal]]
figure = "power_mw"
max = 56.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 34.0

[[goal]]
figure = "clock_power_mw"
max = 6.0

# The partition's own bench drives every port and checks ft_out in every
# cycle, which the block's bench cannot see behind the next partition, so a
# feedthrough gate that loads in the wrong cycles fails here.
[[extra_bench]]
top = "tb_partition"
files = ["tests/unit/tb_partition.sv"]
