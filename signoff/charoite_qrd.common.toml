# the partition's timing views; an early run points them at the view of the placed partition
[vars]
partition_slow = "build/layout/qrd_partition/qrd_partition_slow.lib"
partition_typical = "build/layout/qrd_partition/qrd_partition_typical.lib"
partition_fast = "build/layout/qrd_partition/qrd_partition_fast.lib"

[[mode]]
name = "func"
sdc = ["constraints/charoite_qrd.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/charoite_qrd.scan_shift.sdc"]

# the specification's port budgets hold in shift too, where the period makes them easy
[[timing.port]]
name = ["ingress_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["egress_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 12

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["scan_shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 8

# scan ports take 30% of the shift period outside; in functional mode scan_out, behind its lockup latch, keeps a short budget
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

# clocks, resets and static test pins
[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "scan_mode"]
driver = "BUFx4f_ASAP7_75t_L"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "qrd_partition"
lef = "build/layout/qrd_partition/qrd_partition.lef"
gds = "build/layout/qrd_partition/final.gds"
lib = { slow = "$partition_slow", typical = "$partition_typical", fast = "$partition_fast" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of each scan chain segment, transparent while their clock is low, hold the last bit through the high phase for the next segment"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "accesses are word aligned, so byte address bits 1 and 0 are not decoded, and the only writable fields (CONTROL ingress_enable and the three STATUS flags) lie in write data bits 2 to 0; the other bits are ignored as the register map specifies"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are put in after placement, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_front_end.request", "u_register_block.ack"]
modes = ["func"]
gated_by = ["u_reset_control.register_rst_n", "u_reset_control.front_end_rst_n"]
reason = "request and acknowledge of the register handshake, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_register_front_end.held_write", "u_register_front_end.held_address", "u_register_front_end.held_data", "u_register_block.rdata"]
modes = ["func"]
reason = "access fields held from before the request rises until its acknowledge falls, and read data held until the request falls; each side reads them only behind its synchronized strobe"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["scan_out"]
modes = ["func"]
reason = "each chain ends on a reg_clk lockup beside the scan_out pins, and scan_out carries no functional data; the tester reads it only in shift, where scan_shift times both clocks on one waveform"

# the directed bench of tones held with ingress disabled, which also starts
# the schedules from a one-tone first burst after a core reset
[[extra_bench]]
top = "ingress_stop_tb"
files = ["tests/ingress_stop/ingress_stop_tb.sv"]

# power of release 1.4, at TT on the workload, each partition at its own run's power
[[goal]]
figure = "power_mw"
max = 260.0

# the top's own logic, its SRAMs and the partitions apart
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 12.5

[[goal]]
figure = "clock_power_mw"
max = 4.2
