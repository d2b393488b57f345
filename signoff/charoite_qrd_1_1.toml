include = ["signoff/charoite_qrd.limits.toml", "signoff/charoite_qrd.common.toml"]
name = "charoite_qrd_1_1"
design = "build/release_1_1/design.json"

[files]
synth = "build/release_1_1/build/synth/charoite_qrd/synth.v"
def = "build/layout/charoite_qrd_1_1/final.def"
gds = "build/layout/charoite_qrd_1_1/final.gds"

# Release 1.1 is the signed-off top of release 1.0 with the cones of the
# changed registers copied in, the gates they replace swept and the buffers
# of the changed nets added. The eight removed cells are the old start flag
# and ID bit gates, left without a load by the copied cones. previous_ended
# is the one new register, a clock tree sink beside its scan neighbour
# read_tone[0], whose scan input it now drives. The staging start flags and
# the two ID read data bits are the registers whose next state changed.
[frozen]
start = "build/layout/charoite_qrd_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = [
  "_34373_", "_34374_", "_34375_", "_34376_", "_34379_", "_34380_", "_38918_", "rebuffer3187",
  "u_exponent_store.previous_ended*",
  "u_exponent_store.staging[0][6]*", "u_exponent_store.staging[1][6]*",
  "u_exponent_store.staging[2][6]*", "u_exponent_store.staging[3][6]*",
  "u_register_block.rdata[8]*", "u_register_block.rdata[9]*",
  "u_exponent_store.read_tone[0]*",
]
reason = "a functional ECO of the burst start flag and the ID version on the routed top of release 1.0"

# bounds for a change of a few registers' next state, far below a rebuild
[[goal]]
figure = "cells_added"
max = 400            # cones of a few registers, about 20 gates each, and the buffers of their wires: 1% of the top's 37,700 cells

[[goal]]
figure = "cells_removed"
max = 40             # only gates whose outputs the change leaves without a load

[[goal]]
figure = "cells_resized"
max = 0              # every cell of release 1.0 keeps its size

[[goal]]
figure = "cells_moved"
max = 0              # every cell of release 1.0 keeps its place, and new cells take free sites

[[goal]]
figure = "nets_rerouted"
max = 2000           # about 200 changed nets, and neighbours whose segments the router shifts to make way: 5% of the top's 40,000 nets
