# Charoite-QRD

Charoite-QRD is the multi-permutation QR preprocessor of a 4x4 NR MIMO modem.
For every tone it takes a 4x4 complex channel matrix with 16-bit I and Q
entries and a block exponent, and triangularizes it by complex Householder
reflections once for each of the four stream orders, sharing the leading
reflections between orders. The block is built in ASAP7 at 1.2 GHz as the top
level `charoite_qrd` with four copies of the hardened partition
`qrd_partition`, each with eight 256x128 SRAMs, and eight more SRAMs of
channel buffer at the top.

![Routed top level of release 1.1: channel buffer SRAMs in the west strip, the four partitions, standard-cell density, and the ingress, distribution and result buses](doc/images/charoite_qrd.png)

## Releases

| Release | Commit | Change | Release run |
|---|---|---|---|
| 1.1 | 95c98b5 | a tone kept after a tone with `ingress_last` opens a new burst, so its quad carries `egress_first`; ID version 0x02 | SIGNOFF PASS at `qrd_partition` and at the 1.1 top `charoite_qrd_1_1`, the 1.1 top after an out-of-memory kill was run again alone (run record *Release 1.1*, `runs/release_3.rst`) |
| 1.0 | a04528a | first release | SIGNOFF PASS at `qrd_partition` and `charoite_qrd` (run record *Release 1.0*, `runs/release_2.rst`) |

**Release 1.1 is commit 95c98b5.** It is built as a functional ECO on the
routed top of release 1.0 after its hold ECO: the RTL, model and bench changes
are patches in `eco/release_1_1/`, which make applies to a copy of the
project, and the cones of the changed registers are copied into the routed
database, placed, routed and repaired by a scripted stage (`make
eco-release`, run record *Functional ECO of release 1.1*). The partitions,
floorplan, grid, pins and clock tree are those of release 1.0, which stays
buildable, and `make signoff` builds and signs off both releases. `LANES` is
4, which gives one tone every 8 cycles, the rate that the locked goal asks
for.

**RTL freeze** is declared at commit 61b818a. The only RTL change since is in
the partition's assertions, which start after the first local reset (commit
69c1002, from the gate simulation from random starts); its netlist is the same.
The RTL in `rtl/` is that of release 1.0; release 1.1 changes it only through
`eco/release_1_1/rtl.patch`, applied to a copy.

## Targets and results

Unless a row names another run, figures come from the release run of
release 1.1, `make signoff` on a clean clone of commit 95c98b5 (run record
*Release 1.1*, `runs/release_3.rst`), and from the final layouts that it
built, which are the same files as the working build's. Partition figures
are those of release 1.0, whose partition release 1.1 keeps; release 1.0's
own top figures are in run record *Release 1.0*. Timing is at
the corners and with the derates and uncertainty of the specification, on
extracted parasitics.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 833 ps at SS, hold at FF | partition +29.3 ps setup, +2.0 ps hold; top 0.0 ps setup (scan lockups that borrow; no flop path misses), +13.8 ps hold at FF; flat 0.0 ps setup at SS (four scan lockups that borrow), +8.5 ps hold at FF | sign-off, `make flat-timing` |
| Register clock | 3,333 ps, asynchronous | crossings bounded, both levels' `slack` pass | sign-off |
| Scan shift | 100 MHz | eight chains, reordered after the tree, shifted through every chain (9,149 to 9,155 flops); shift hold at FF +2.0 ps partition, +13.8 ps top; flat +8.5 ps | `make test-scan`, sign-off |
| Uncertainty | 25 ps setup, 8 ps hold | in every SDC | `constraints/` |
| I/O budgets | ingress 300 ps, egress 420 ps, register port 1.6 ns | sdc, constrained and clocks checks pass; partition budgets in `doc/budgets.rst` | sign-off |
| Edges | ingress west, egress east, register port and clock south | floorplan check passes | `make check-floorplan` |
| Outline | 2:1, fixed at RTL freeze | die 619.92 x 309.96 um (192,150 um2 against the goal of 192,151) | sign-off `goals` |
| Partition start utilization | 63% | 63.0% at the floorplan, 66.4% routed | `doc/floorplan.rst`, sign-off |
| Top channels | at most 12 um | 10.10 um vertical, 10.21 um horizontal | `doc/floorplan.rst` |
| Layers | partitions M1-M6, top to M7, M8-M9 power | as specified; routing and DRC checks pass | sign-off |
| Clock insertion and skew | at most 650 ps and 120 ps | every flop and SRAM within 555.9 ps, skew 61.6 ps; per partition P0 502.4-555.9, P1 502.4-555.8, P2 494.3-547.7, P3 495.3-548.7 ps; port registers 445.4-602.5 ps at SS | `make clock-report`, `doc/integration.rst` |
| Clock tree slew | 60 ps at every tree pin (sign-off's clock pin limit) | 56.6 ps at SS, 49.6 ps at TT | `make clock-slew` |
| Static IR drop | 3% a rail (2% top, 1% partition) | partition 0.29%; top 1.31% on VDD and 1.16% on VSS (share 2.0%, grid sized for about 1.5%); summed 1.60% and 1.44% | sign-off, `make check-ir` |
| SLVT share | at most 35% of cells | partition 15.1%, top 2.1%, whole block 13.9% | `make check-vt` |
| Bus latency | at most 4 cycles each way | 4 cycles distribution, 2 cycles results, as the bus plan gives them | `make check-bus-cycles`, `doc/bus_plan.rst` |
| Throughput | one tone every 8 cycles at `LANES` = 4 (locked goal) | 8.0 cycles a tone | bench `+test=workload` |
| Size | about 70,000 cells a partition, 310,000 in all | 90,658 placed cells a partition (77,796 logic), 37,831 at the top, 400,463 in all, hold buffers included | sign-off |
| Coverage | 90% of lines and branches | `coverage` passes at both levels, and on the patched RTL of release 1.1 (99.8% of lines, 99.7% of branches at the top) | sign-off, `make coverage` |
| Reference accuracy | error budget of the specification | met on the 512-tone set and 4,000 random tones | `model/README.rst` |

At `LANES` = 8 a partition synthesized to 143,460 cells (commit 65c44d5),
twice the plan and beyond the size that one sign-off run fits on this
machine. Four lanes came nearest the planned 70,000 cells, as the sizing rule
of the statement of work allows.

## Status

Closed:
- specification, interface, review, floorplan, budget, bus plan and integration documents (`doc/`);
- bit-exact reference model with its error budget and vectors (`model/`, `tests/cases/`);
- RTL of both levels (`rtl/`), frozen, and the self-checking testbench (`tb/`), with unit benches under `tests/unit/`;
- constraints by level and mode (`constraints/`) and port budgets (`doc/budgets.rst`, `signoff/qrd_partition.toml`);
- synthesis, floorplan, power grid, scan-flop swap, stitching and reordering, placement, clock trees, routing, the top's scripted hold ECO (`flow/top/eco_hold.tcl`, `signoff/charoite_qrd_eco.toml`), fill and GDS (`flow/`, `mk/`);
- hand-off views of release 1.1 (`make handoff`): GDS, abstract LEF, Liberty at SS, TT and FF, both levels' netlists and SPEF at each corner, and the `func` and `scan_shift` constraints, read back against the routed top with no difference over 5 ps; the abstract and pins are those of release 1.0 (run record *Third hand-off views*, `doc/integration.rst` section Release 1.1);
- release 1.1: the change request reviewed before any patch (findings C1 to C5 in `doc/design_review.rst`), the specification and interface marked for 1.1, the patches of `eco/release_1_1/`, the scripted functional ECO on the routed top (121 cells added, 8 removed, none moved or resized), its own sign-off configuration `signoff/charoite_qrd_1_1.toml` with a `[frozen]` table and goals, equivalence of the ECO netlist with the patched RTL, and the new bench run `after_last`, which fails on the RTL of release 1.0 (run record *Functional ECO of release 1.1*);
- the release run of release 1.1, commit 95c98b5: SIGNOFF PASS at `qrd_partition` (27 checks), at the top of release 1.0 (30 checks) and at the top of release 1.1 (30 checks, with its `[frozen]` table and goals), and every project script on both releases; the 1.1 top's sign-off was killed by the out-of-memory killer in the whole run and passed when run again alone in the same clone, with the same layouts;
- the release run of release 1.0, commit a04528a: SIGNOFF PASS at `qrd_partition` (27 checks) and at `charoite_qrd` (30 checks), and every project script after it;
- the top grid's drop at 1.31% (VDD) and 1.16% (VSS), under the 1.5% that the grid was sized for, after an M7 pair on the east partitions' centre line and M8 straps every 10.8 um (run record *Top grid at the partitions' supply pins*; 1.88% and 1.96% in the first release run, commit dc17e5a);
- the project's own checks, each seen to fail once on a bad input: scan shift simulation, four-state reset simulation, flat timing, clock insertion and skew, clock-tree slew, routed layout faults, SLVT share, utilization, IR drop per level, bus path cycles, bus plan, hand-off views, scan chains.

Open, none of them a missed target (the first and the last stand in `signoff/pending` with their figures):
- the router shifted segments of 1,210 nets of release 1.0 that the ECO did not change, to make way for the new wires; no router setting holds them;
- the new flop of release 1.1 has 12.3 ps of setup slack at SS on the flow's extraction, the least of the top, since the ECO's repair aims at hold only;
- the view writer leaves out arcs between two output pins of a cell, so a slow Liberty path of `egress_ready` through a full adder would read 6.5 ps optimistic; on the final layouts it lies 17.6 ps behind the latest path, and the view and the routed top agree at -168.8 ps (`handoff_egress_ready`);
- the top's clock share to the partition pins is 236.5 to 242.3 ps against the plan's 200 ps; the sum stays 94 ps under the 650 ps cap;
- the partition's hold at FF has +2.0 ps in sign-off, under its flow margin of 8 ps;
- bench and mutant items that no port can show, listed under their own keys.

## Building and testing

The test command is

    bash .ci/run

which installs what it needs and runs `make ci`: sign-off's design and bench
checks, synthesis, placement, clock trees, detailed routing and the top's
hold ECO at full size, the placed and routed checks, the early sign-off run,
the floorplan and scan chain check, every unit test, the four-state reset
test, equivalence of both final netlists, the SLVT and utilization checks,
the scan shift test, coverage and mutants, and for release 1.1 the patched
copy, its bench and sign-off design checks, the functional ECO, its routed
check, equivalence of its netlist with the patched RTL, coverage and mutants.
The steps run in three lanes side by side (layout and mutants on 8 threads,
simulations on 4, the checks and the other sign-off runs on 3), each step's
output goes to `build/ci/STEP.log`, and a step whose input step failed is not
run and counts as failed (run record *CI in three lanes*; 39 passed, 0 failed in 33 minutes on a clean clone of commit ca7c3ca, on a machine shared with a release run).

It needs the machine's ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
Verilator, OpenROAD, KLayout and the sign-off command `signoff`, which judges
the design; only a whole run that ends in SIGNOFF PASS signs a level off. The
synthesis, layout, simulation and equivalence programs are reached through
`tools/`, whose `README.rst` gives their versions and the step each one runs.
`build/` holds every result and is never committed.

| Target | What it does |
|---|---|
| `make test` | model checks, unit benches, top-level bench and the bus tests |
| `make route-partition views-partition route-top eco-top` | both levels to routed layouts, the partition's LEF and Liberty for each corner, and the top's hold ECO (release 1.0) |
| `make eco-release gds-release` | release 1.1: the patched copy in `build/release_1_1/src`, its synthesis, the functional ECO on the routed top and its GDS |
| `make release-bench equiv-release release-scripts` | release 1.1: bench and model checks, equivalence of the ECO netlist, and the project's scripts on the 1.1 top |
| `make gds-partition gds-eco` | GDS of both levels |
| `make check-route check-floorplan check-slack` | routed faults and slack, floorplan and scan targets, placed slack |
| `make signoff` | every level to GDS, both releases' tops, the sign-off command on the partition and on both tops, and the project's own checks on both releases |
| `make flat-timing clock-report clock-slew` | flat timing and clock reports of both final levels |
| `make check-targets test-scan test-reset-x` | the targets that sign-off does not measure |
| `make equiv-partition equiv-top` | equivalence of the final netlists with the RTL |
| `make coverage signoff-mutants` | coverage and mutants at both levels |
| `make hold-correlation` | hold slack of the flow's extraction against a sign-off run's, which sizes the flow's margins |
| `make handoff` | the hand-off views of release 1.1 in `build/handoff/`, compared with the routed top |
| `make bus-plan picture` | the bus plan's figures and the layout pictures |

The run table is `runs/runs.csv`, with a record of each run that decided
something beside it, and `runs/signoff.csv` holds the figures of the release
run, which recorded them.
