# qrd_partition: one of four identical hardened partitions of charoite_qrd
kind = "block"
kit = "asap7"
cells = 140000                 # twice the 70,000-cell estimate at LANES = 8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833              # core clock, 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 1.0              # the partition's share of 3% a rail; the top grid has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.0 # each SRAM counted at 2 mW
