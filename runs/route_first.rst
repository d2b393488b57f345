First clock trees, routes and sign-off
=====================================

The partition was taken from placement through its clock tree, routing, fill
and GDS at commit 8bdbc9f, in an export of that commit with its own build
folder, at 8 threads. Each stage is a script of its own (``clock_tree.tcl``,
``route.tcl``) that starts from the database of the stage before.

Partition
---------

The tree builder ran from the ``clk`` pin with BUFx4f to BUFx12f cells, a
40 ps skew limit and the clock wires priced on M5. Hold was repaired at the
fast corner with a 10 ps margin, setup at the slow one.

==========================  =========  ==========  ==========  ========
Stage                       Setup      Hold        Markers     Time
==========================  =========  ==========  ==========  ========
placed (flow, ideal)        +53.3 ps
clock tree (flow, placed)   +24.7 ps   +10.0 ps                about 1 min
routed (flow, extracted)    +16.5 ps   +10.1 ps    0           about 2 min
routed, func constraints    +8.3 ps    +10.1 ps    0
==========================  =========  ==========  ==========  ========

The tree has 15,819 sinks, 1,274 buffers, 7 to 9 levels and a latency of
268 to 304 ps at SS by the tree builder's own report, against the 375 ps that
the plan gives the partition. Hold repair added about 4,000 buffers, most on
the distribution inputs, whose minimum input delay is 0 ps at the mean clock
arrival.

The first detailed route stopped at once with DRT-0073: the SRAMs had been
placed with ``-exact`` on the strap grid, which put their M4 pins off the
tracks. Without ``-exact`` the placer moves each SRAM by a few nm onto the
tracks, and the route is clean. The first fill failed on rows of SLVT cells
(DPL-0050), which need the SLVT fillers as well.

The first whole sign-off of this partition ran for about 35 minutes and ended
with these misses (``build/signoff/qrd_partition``)::

    FAIL  electrical   port_buffers: 13 ports meet logic with no buffer or pad between:
                       in_valid, scan_in[0], scan_in[1], scan_in[2], scan_in[3] and 8 more
    FAIL  slack        hold/scan_shift/SS: -0.05797 ns, scan_in[3] to ...im_low_2[26]$_DFF_P_/SI;
                       8 of 32064 endpoints miss
    ERROR power        the workload test=workload fails on the final netlist: BENCH FAIL ...
                       scan_out 11111111, expected low

Every other check that had run by then passed: placement, grid, LVS (traced
against the cells' pins), crossings, parasitics, corners, macros, equivalence,
rtl, bench and coverage. The fixes: ``buffer_ports`` in the placement stage,
``scan_in`` timed from the shift edge in the flow's constraints so that hold
repair sees its paths, and a testbench that no longer expects ``scan_out`` low,
since in the netlist it carries each chain's last bit.

Top
---

The plan's trunk was built first as three BUFx16f stations from the ``clk``
pin north in the vertical channel to the crossing of the channels, with the
tree builder asked for the tree below the trunk's end. Two tries:

* With only the trunk's end named, the nets behind the clock gates got no tree
  at all. The egress FIFO's gates each drove 519 flops, with slews up to
  6,353 ps, and the latency ran from 2,121 to 2,966 ps.
* With the gates' nets named as well, each gated net got its own tree, which
  the builder does not balance against the rest. The partitions' pins were
  reached at 222 to 256 ps, above the 200 ps share, top flops ran from 73 to
  739 ps, and hold repair stopped at its buffer limit with 13,784 endpoints
  missing, worst -139.3 ps.

The tree builder run from the ``clk`` pin with no trunk of its own gave a
timer spread of 117 ps across the ``clk`` registers and no miss beyond
-3.1 ps of hold, apart from the functional ``scan_out`` paths. It is the
top's tree for now, and the trunk of the plan stays open.

Those ``scan_out`` paths leave the lockup of ``u_partition_3`` on the falling
edge and cross the die to the pins under the west strip: -232.8 ps against
the 100 ps functional budget. ``scan_out`` carries no functional data, so its
setup check in ``func`` is now a false path with a written reason, and
``scan_shift`` times it.

The top's first detailed route did not converge: 9,198 markers after the first
iterations, 4,958 after the fifth and 5,026 after the sixth, when it was
stopped. A two-iteration route of the same guides put 6,351 of 7,529 markers
in the horizontal channel between the west partitions (x 87 to 200 um, y 150
to 160 um), nearly all signal shorts and end-of-line spacing on M2 and M4. The
placer had put 1,803 of the exponent store's flops and about 900 of its read
gates there, since the channel is open rows between the strip and the
partitions' pins. The channels now carry a 15% density cap during global
placement, outside a 20 um square at the crossing that keeps the tone count
region open.

Not run
-------

The top's routed layout, its sign-off, the flat timing on extracted wires of
both levels and the clock report on routed layouts follow in the next run.
