include = ["signoff/charoite_qrd.limits.toml", "signoff/charoite_qrd.common.toml"]
design = "design.json"

[files]
synth = "build/synth/charoite_qrd/synth.v"
def = "build/layout/charoite_qrd/routed.def"
gds = "build/layout/charoite_qrd/final.gds"

