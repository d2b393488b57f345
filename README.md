# Charoite-QRD

Charoite-QRD is the multi-permutation QR preprocessor of a 4x4 NR MIMO modem.
For every tone it takes a 4x4 complex channel matrix with 16-bit I and Q
entries and a block exponent, and triangularizes it by complex Householder
reflections once for each of the four stream orders, sharing the leading
reflections between orders. The block is built in ASAP7 at 1.2 GHz as the top
level `charoite_qrd` with four copies of the hardened partition
`qrd_partition`, each with eight 256x128 SRAMs, and eight more SRAMs of
channel buffer at the top.

![Routed top level: west strip with the channel buffer, four partitions as abstracts, east strip with the result merge](doc/images/charoite_qrd.png)

The design is **not signed off**. Both levels are routed to GDS. The
partition's whole sign-off run gives SIGNOFF PASS; the top's is given below
with its open items. `LANES` is 4, which halves the planned throughput.

**RTL freeze** is declared at commit 61b818a. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Targets and results

Unless a row names another run, figures come from the routed layouts of
commit 204090d (partition) and 61b818a (top), which differ from the RTL of
the freeze only at the top, and from the whole sign-off runs of those layouts
(run record *Whole sign-off of both levels*, `runs/signoff_whole.rst`). Timing is at the corners and with the derates and
uncertainty of the specification, on extracted parasitics.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 833 ps at SS, hold at FF | partition +13.9 ps setup, +8.4 ps hold; top 0.0 ps setup (scan lockups that borrow), -1.0 ps hold at FF on 3 ingress paths (open); flat +26.9 ps setup, -8.6 ps hold on 98 ingress paths (open) | sign-off, `make flat-timing` |
| Register clock | 3,333 ps, asynchronous | crossings bounded, both levels' `slack` pass | sign-off |
| Scan shift | 100 MHz | eight chains stitched, shift simulated through every chain; `scan_shift` hold +8.4 ps partition, -1.0 ps top at FF on the same 3 ingress paths (open) | `make test-scan`, sign-off |
| Uncertainty | 25 ps setup, 8 ps hold | in every SDC | `constraints/` |
| I/O budgets | ingress 300 ps, egress 420 ps, register port 1.6 ns | sdc, constrained and clocks checks pass | sign-off |
| Edges | ingress west, egress east, register port and clock south | floorplan check passes | `make check-floorplan` |
| Outline | 2:1 | die 619.92 x 309.96 um (192,150 um2) | `doc/floorplan.rst` |
| Partition start utilization | 63% | 63.0% at the floorplan, 69.3% routed | `doc/floorplan.rst`, sign-off |
| Top channels | at most 12 um | 10.10 um vertical, 10.21 um horizontal | `doc/floorplan.rst` |
| Layers | partitions M1-M6, top to M7, M8-M9 power | as specified; routing checks pass | sign-off |
| Clock insertion and skew | at most 650 ps and 120 ps | every flop and SRAM within 532.6 ps, skew 83.5 ps (flat) | `make clock-report` |
| Static IR drop | 3% a rail (2% top, 1% partition) | partition 0.32%; top 2.33% on VDD and 3.19% on VSS in the west strip (open) | sign-off, `make check-ir` |
| SLVT share | at most 35% of cells | partition 15.2%, top 2.8%, whole block 13.6% | `make check-vt` |
| Bus latency | at most 4 cycles each way | 4 cycles distribution, 2 cycles results, as the bus plan | `make check-bus-cycles` |
| Throughput | one tone every 4 cycles | one tone every 8 cycles at `LANES` = 4 (open) | bench `+test=workload` |
| Size | about 70,000 cells a partition, 310,000 in all | 101,051 placed cells a partition (77,796 logic), 58,130 at the top, 462,334 in all, hold buffers included | sign-off |
| Coverage | 90% of lines and branches | top 99.8% lines, 99.7% branches; partition 100% and 100% | `make coverage` |
| Reference accuracy | error budget of the specification | met on the 512-tone set and 4,000 random tones | `model/README.rst` |

At `LANES` = 8 a partition synthesized to 143,460 cells (commit 65c44d5),
twice the plan and beyond the size that one sign-off run fits on this
machine. Four lanes came nearest the planned 70,000 cells, as the sizing rule
of the statement of work allows.

## Status

Closed:
- specification, interface, review, floorplan, budget and bus plan documents (`doc/`);
- bit-exact reference model with its error budget and vectors (`model/`, `tests/cases/`);
- RTL of both levels (`rtl/`), frozen, and the self-checking testbench (`tb/`), with unit benches under `tests/unit/`;
- constraints by level and mode (`constraints/`) and port budgets (`doc/budgets.rst`, `signoff/qrd_partition.toml`);
- synthesis, floorplan, power grid, scan-flop swap and stitching, placement, clock trees, routing, fill, GDS and the partition's views for each corner (`flow/`, `mk/`);
- the partition's whole sign-off run: SIGNOFF PASS (run before the freeze's change to the top-level reset synchronizers, which its bench reads);
- the project's own checks, each seen to fail once on a bad input: scan shift simulation, four-state reset simulation, flat timing, clock insertion and skew, clock-tree slew, routed layout faults, SLVT share, utilization, IR drop per level, bus path cycles, scan chains.

Open (each with its figure in `signoff/pending`):
- throughput 8.0 cycles a tone against the locked goal of 4.0, from the choice of four lanes;
- the top's whole sign-off run (SIGNOFF FAIL, every miss now listed): 35,272 V6 spacing markers in the top grid's stacked vias, the partition's run to be repeated on the frozen RTL, hold 1.0 ps short at FF on three `ingress_first` paths, static IR drop of 2.33% (VDD) and 3.19% (VSS) against the 2.0% share, and the gate simulation from random starts, in which the partitions' RTL assertions fire before the reset reaches them;
- flat timing: 98 ingress paths 8.6 ps short of hold at FF, where the flat run's mean clock arrival counts the partitions' flops;
- the east strip's utilization of 82.4%, over the 75% that the floorplan document gives each region;
- 20 buffer inputs inside the partition's clock tree at up to 81.8 ps of slew at TT, against the 60 ps that sign-off holds clock pins to;
- the top's clock share to the partition pins is 227 to 245 ps against the plan's 200 ps; the sum stays within the 650 ps cap;
- bench and mutant items that no port can show, listed under their own keys.

## Building and testing

The test command is

    bash .ci/run

which installs what it needs and runs `make ci`: sign-off's design and bench
checks, synthesis, placement, clock trees and detailed routing of both levels
at full size, the placed and routed checks, the early sign-off run, the
floorplan and scan chain check, every unit test, the four-state reset test,
equivalence of both routed netlists, the SLVT and utilization checks, the scan
shift test, coverage and mutants. It needs the machine's ASAP7 platform
(`$FLOW_HOME/platforms/asap7`), Verilator, OpenROAD, KLayout and the sign-off
command `signoff`, which judges the design; only a whole run that ends in
SIGNOFF PASS signs a level off. The synthesis, layout, simulation and
equivalence programs are reached through `tools/`, whose `README.rst` gives
their versions and the step each one runs. `build/` holds every result and is
never committed.

| Target | What it does |
|---|---|
| `make test` | model checks, unit benches, top-level bench and the bus tests |
| `make route-partition views-partition route-top` | both levels to routed layouts, and the partition's LEF and Liberty for each corner |
| `make gds-partition gds-top` | GDS of both levels |
| `make check-route check-floorplan check-slack` | routed faults and slack, floorplan and scan targets, placed slack |
| `make signoff` | every level to GDS, the sign-off command at both levels, and the project's own checks |
| `make flat-timing clock-report clock-slew` | flat timing and clock reports of both routed levels |
| `make check-targets test-scan test-reset-x` | the targets that sign-off does not measure |
| `make equiv-partition equiv-top` | equivalence of the routed netlists with the RTL |
| `make coverage signoff-mutants` | coverage and mutants at both levels |
| `make bus-plan picture` | the bus plan's figures and the layout pictures |

The run table is `runs/runs.csv`, with a record of each run that decided
something beside it, and `runs/signoff.csv` holds the figures of the last
recorded sign-off runs.
