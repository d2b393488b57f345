include = ["signoff/charoite_qrd.limits.toml", "signoff/charoite_qrd.common.toml"]
name = "charoite_qrd"
design = "design.json"

[files]
synth = "build/synth/charoite_qrd/synth.v"
def = "build/layout/charoite_qrd_eco/final.def"
gds = "build/layout/charoite_qrd_eco/final.gds"

# the hold ECO on the routed top adds buffers on data paths and moves nothing else
[frozen]
start = "build/layout/charoite_qrd/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "outline"]
reason = "the ECO may only buffer and resize data paths of the routed top"
