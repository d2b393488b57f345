include = "signoff/charoite_qrd.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/charoite_qrd.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/charoite_qrd.scan_shift.sdc"]

[files]
synth = "build/synth/charoite_qrd/synth.v"
def = "build/layout/charoite_qrd/final.def"
gds = "build/layout/charoite_qrd/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "qrd_partition"
lef = "build/layout/qrd_partition/qrd_partition.lef"
gds = "build/layout/qrd_partition/final.gds"
lib = { slow = "build/layout/qrd_partition/qrd_partition_slow.lib", typical = "build/layout/qrd_partition/qrd_partition_typical.lib", fast = "build/layout/qrd_partition/qrd_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are put in after placement, and the RTL ties scan_out low"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["scan_shift"]
reason = "scan_mode bypasses both reset synchronizers in test, so each pin drives its reset pipeline straight; the tester holds both inactive while shifting"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_front_end.request", "u_register_block.ack"]
modes = ["func"]
reason = "request and acknowledge of the register handshake, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_register_front_end.held_write", "u_register_front_end.held_address", "u_register_front_end.held_data", "u_register_block.rdata"]
modes = ["func"]
reason = "access fields held from before the request rises until its acknowledge falls, and read data held until the request falls; each side reads them only behind its synchronized strobe"
