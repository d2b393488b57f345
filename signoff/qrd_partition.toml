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

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement, and the RTL ties scan_out low"
