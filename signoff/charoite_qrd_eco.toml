include = ["signoff/charoite_qrd.limits.toml", "signoff/charoite_qrd.common.toml"]
name = "charoite_qrd"
design = "design.json"

[files]
synth = "build/synth/charoite_qrd/synth.v"
def = "build/layout/charoite_qrd_eco/final.def"
gds = "build/layout/charoite_qrd_eco/final.gds"

# The Vt recovery and the hold ECO on the routed top swap flavours and add
# buffers on data paths, and move nothing else. The start is the routed
# layout ahead of both, after its clock slew repair, because the ECO may find
# nothing left to repair.
[frozen]
start = "build/layout/charoite_qrd/clock_repaired.def"
keep = ["ports", "logic", "clock_tree", "pins", "outline"]
reason = "the Vt recovery and the ECO may only swap flavours, buffer and resize data paths of the routed top"
