include = ["signoff/charoite_qrd.limits.toml", "signoff/charoite_qrd.common.toml"]
name = "charoite_qrd_1_3"
design = "build/release_1_3/design.json"

[files]
synth = "build/release_1_3/build/synth/charoite_qrd/synth.v"
def = "build/layout/charoite_qrd_1_3/final.def"
gds = "build/layout/charoite_qrd_1_3/final.gds"

# Release 1.3 is the signed-off top of release 1.2 with spare cells and
# revision ties reconnected and the changed nets routed again, every other
# wire held. The spare flop that becomes held_data[2] leaves its clk leaf
# for the held-data clock of the register front end, the one change of a
# tree's sinks.
[frozen]
start = "build/layout/charoite_qrd_eco/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_g007_flop_0"]
reason = "a metal-only functional ECO of STATUS.align_drop, DROPPED_BEATS and the ID version on the routed top of release 1.2"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "accesses are word aligned, so byte address bits 1 and 0 are not decoded, and the only writable fields (CONTROL ingress_enable and the three STATUS flags) lie in write data bits 2 to 0; the other bits are ignored as the register map specifies"

# held_data[2] of the front end is the spare flop spare_g007_flop_0
[[crossing]]
scheme = "qualified"
from = ["spare_g007_flop_0"]
modes = ["func"]
reason = "held_data[2], made of a spare flop by the ECO: loaded from before the request rises and held until its acknowledge falls, and read in the clk domain only behind the synchronized request, as the other held fields"

[[goal]]
figure = "cells_added"
max = 0              # spares and revision ties only

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 48             # the nets that the change list reconnects (build/layout/charoite_qrd_1_3/nets.txt)
