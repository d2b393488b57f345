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

# The clock gates change no port, so a gate held open, or closed in a cycle
# that its valid needs, shows only in these counts of each gate's clock
# rises on the workload.
[[extra_bench]]
top = "gating_tb"
files = ["rtl/qrd_channel_buffer.sv", "rtl/qrd_distribution.sv", "rtl/qrd_exponent_store.sv", "rtl/qrd_ingress_unpacker.sv", "rtl/qrd_quad_scheduler.sv", "rtl/qrd_sync.sv", "rtl/qrd_revision.sv", "rtl/qrd_register_block.sv", "rtl/qrd_register_front_end.sv", "rtl/qrd_reset_control.sv", "rtl/qrd_egress_fifo.sv", "rtl/qrd_result_merge.sv", "rtl/charoite_qrd.sv", "tb/charoite_qrd_tb.sv", "tests/power/gating_tb.sv"]
plusargs = ["+test=workload"]

[[extra_bench]]
top = "engine_gating_tb"
files = ["rtl/qrd_channel_buffer.sv", "rtl/qrd_distribution.sv", "rtl/qrd_exponent_store.sv", "rtl/qrd_ingress_unpacker.sv", "rtl/qrd_quad_scheduler.sv", "rtl/qrd_sync.sv", "rtl/qrd_revision.sv", "rtl/qrd_register_block.sv", "rtl/qrd_register_front_end.sv", "rtl/qrd_reset_control.sv", "rtl/qrd_egress_fifo.sv", "rtl/qrd_result_merge.sv", "rtl/charoite_qrd.sv", "tb/charoite_qrd_tb.sv", "tests/power/engine_gating_tb.sv"]
plusargs = ["+test=workload"]
