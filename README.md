# Charoite-QRD

Charoite-QRD is the multi-permutation QR preprocessor of a 4x4 NR MIMO modem.
For every tone it takes a 4x4 complex channel matrix with 16-bit I and Q
entries and a block exponent, and triangularizes it by complex Householder
reflections once for each of the four stream orders, sharing the leading
reflections between orders. The block is built in ASAP7 at 1.2 GHz as the top
level `charoite_qrd` with four copies of the hardened partition
`qrd_partition`, each with eight 256x128 SRAMs, and eight more SRAMs of
channel buffer at the top.

![Routed top level of release 1.2: channel buffer SRAMs in the west strip, the four partitions, standard-cell density, the ingress, distribution and result buses, and the spare cell groups](doc/images/charoite_qrd.png)

## Releases

| Release | Commit | Change | Release run | Built by |
|---|---|---|---|---|
| 1.2 | 6b8752d | new base layers at both levels with spare cell groups (60 in the partition, 49 at the top) and a revision field of tie cells; function of 1.1; ID version 0x03 | SIGNOFF PASS at `qrd_partition` (27 checks) and at `charoite_qrd` (30 checks), one level at a time, peak memory 19.7 and 20.8 GiB, every project script in the same run (run record *Release 1.2*, `runs/release_4.rst`) | `make signoff` |
| 1.1 | 95c98b5 | a tone kept after a tone with `ingress_last` opens a new burst, so its quad carries `egress_first`; ID version 0x02; a functional ECO on the routed top of 1.0 | SIGNOFF PASS at `qrd_partition` and at the 1.1 top `charoite_qrd_1_1`, the 1.1 top run again alone after an out-of-memory kill (run record *Release 1.1*, `runs/release_3.rst`) | `make signoff RELEASE=1.1` |
| 1.0 | a04528a | first release | SIGNOFF PASS at `qrd_partition` and `charoite_qrd` (run record *Release 1.0*, `runs/release_2.rst`) | `make signoff RELEASE=1.0` |

**Release 1.2 is commit 6b8752d.** It has the function of release 1.1 and
is laid out again at both levels from its RTL, with the floorplan, outline,
pins, grid, macro placement and clock structure of 1.1. Both levels carry
spare cell groups (*Floorplan*, section Spare cells) placed by a scripted
stage after global placement and fixed after legalization, so that a later
fix can be made in metal alone, and the ID register's version field comes from
a revision cell of tie cells that a metal change can set (*Charoite-QRD
interface*, section Revision field). **RTL freeze** of release 1.2 is declared
at commit 7bfbba6, where the change of release 1.1 went into `rtl/` itself;
the RTL has not changed since. Commits after 6b8752d change only
documents, run records, the open items and the pictures with their script.
`LANES` is 4, which gives one tone every 8
cycles, the rate that the locked goal asks for.

Earlier releases are built from their own commits. `make RELEASE=1.1 GOAL`
clones this repository into `build/release_1.1`, checks out commit 95c98b5
and runs `make GOAL` there, so `make signoff RELEASE=1.1` rebuilds releases
1.0 and 1.1 and signs off the partition and both tops from the files of
their release run, and `RELEASE=1.0` does the same with commit a04528a. The
layouts of both were last built by the release run of release 1.1 (run
record *Release 1.1*), which built release 1.0's layouts again as the same
files as its own release run. That sign-off runs the two tops side by side
and needs the machine to itself.

## Targets and results

Unless a row names another run, figures come from the release run of
release 1.2, `make signoff` on a clean clone of commit 6b8752d (run record
*Release 1.2*, `runs/release_4.rst`), and from the final layouts that it
built, which are the same files as the working build's. Timing is at the
corners and with the derates and uncertainty of the specification, on
extracted parasitics.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 833 ps at SS, hold at FF | partition +12.2 ps setup, +12.1 ps hold; top 0.0 ps setup (scan lockups that borrow; no flop path misses), +13.9 ps hold at FF; flat 0.0 ps setup at SS (four scan lockups that borrow), +12.9 ps hold at FF | sign-off, `make flat-timing` |
| Register clock | 3,333 ps, asynchronous | crossings bounded, both levels' `slack` pass | sign-off |
| Scan shift | 100 MHz | eight chains, reordered after the tree, shifted through every chain (9,149 to 9,154 flops, spare flops outside them); shift hold at FF +12.1 ps partition, +13.9 ps top; flat +12.9 ps | `make test-scan`, sign-off |
| Uncertainty | 25 ps setup, 8 ps hold | in every SDC | `constraints/` |
| I/O budgets | ingress 300 ps, egress 420 ps, register port 1.6 ns | sdc, constrained and clocks checks pass; least setup margin of a port 46.3 ps (`egress_valid`, run record *Fourth hand-off views*); partition budgets in `doc/budgets.rst` | sign-off |
| Edges | ingress west, egress east, register port and clock south | floorplan check passes | `make check-floorplan` |
| Outline | 2:1, fixed at RTL freeze | die 619.92 x 309.96 um (192,150 um2 against the goal of 192,151), as in 1.1 | sign-off `goals` |
| Partition start utilization | 63% | 63.0% at the floorplan, 67.4% routed | `doc/floorplan.rst`, sign-off |
| Top channels | at most 12 um | 10.10 um vertical, 10.21 um horizontal | `doc/floorplan.rst` |
| Strip utilization | at most 75% | west strip 31.3%, east strip 59.4%, channels 3.8% and 2.1%, spares included | `make check-utilization` |
| Layers | partitions M1-M6, top to M7, M8-M9 power | as specified; routing and DRC checks pass | sign-off |
| Clock insertion and skew | at most 650 ps and 120 ps | every flop and SRAM within 611.0 ps, skew 99.3 ps; per partition P0 511.9-578.1, P1 511.7-578.0, P2 518.0-584.3, P3 518.7-585.0 ps, west strip up to 611.0 ps | `make clock-report`, `doc/integration.rst` |
| Clock tree slew | 60 ps at every tree pin (sign-off's clock pin limit) | 56.8 ps at SS, 43.2 ps at TT, 42.3 ps at FF | `make clock-slew` |
| Static IR drop | 3% a rail (2% top, 1% partition) | partition 0.30% (VDD) and 0.28% (VSS); top 1.32% and 1.16%; summed 1.61% and 1.44% | sign-off, `make check-ir` |
| SLVT share | at most 35% of cells | partition 11.6%, top 2.9%, whole block 10.8% | `make check-vt` |
| Bus latency | at most 4 cycles each way | 4 cycles distribution, 2 cycles results, as the bus plan gives them | `make check-bus-cycles`, `doc/bus_plan.rst` |
| Throughput | one tone every 8 cycles at `LANES` = 4 (locked goal) | 8.0 cycles a tone | bench `+test=workload` |
| Spare cells | 1% to 3% of each level's logic cells, every kind within 30 um of every logic cell | partition 60 groups, 1,080 cells, 1.12% of the final cells, worst reach 25.9 um; top 49 groups, 882 cells, 2.24%, worst reach 28.8 um; all FIXED, inputs tied, outputs free | `make check-spares` |
| Size | about 70,000 cells a partition, 310,000 in all | 96,080 placed cells a partition (77,796 logic in synthesis), 39,366 at the top, 423,686 in all, spares and hold buffers included | sign-off, `make check-vt` |
| Coverage | 90% of lines and branches | `coverage` passes at both levels (99.8% of lines, 99.7% of branches at the top; 100% in the partition) | sign-off |
| Reference accuracy | error budget of the specification | met on the 512-tone set and 4,000 random tones | `model/README.rst` |

At `LANES` = 8 a partition synthesized to 143,460 cells (commit 65c44d5),
twice the plan and beyond the size that one sign-off run fits on this
machine. Four lanes came nearest the planned 70,000 cells, as the sizing rule
of the statement of work allows.

## Status

Closed:
- specification, interface, review, floorplan, budget, bus plan and integration documents (`doc/`);
- bit-exact reference model with its error budget and vectors (`model/`, `tests/cases/`);
- RTL of both levels (`rtl/`), frozen for release 1.2 at commit 7bfbba6, and the self-checking testbench (`tb/`), with unit benches under `tests/unit/`;
- constraints by level and mode (`constraints/`) and port budgets (`doc/budgets.rst`, `signoff/qrd_partition.toml`);
- synthesis, floorplan, power grid, scan-flop swap, stitching and reordering, placement, spare cells, clock trees, routing, the top's scripted hold ECO (`flow/top/eco_hold.tcl`, `signoff/charoite_qrd_eco.toml`), fill and GDS (`flow/`, `mk/`);
- release 1.2: the function of 1.1 in the RTL, the revision cell (`rtl/qrd_revision.sv`) with all 16 tie cells kept through synthesis, repair and equivalence, the spare plan and its stage at both levels, its review before the release layouts (findings S1 to S6 in `doc/design_review.rst`), `make check-spares` on the placed and final layouts of both levels, seen to fail with one group left out (`make check-spares-fault`), and the hand-off spare maps (run record *Spare cells of release 1.2*);
- hand-off views of release 1.2 (`make handoff`): GDS, abstract LEF, Liberty at SS, TT and FF, both levels' netlists and SPEF at each corner, the `func` and `scan_shift` constraints and the spare maps of both levels, read back against the routed top with no difference over 5 ps; the abstract, pins and supply pins are those of release 1.1 (run record *Fourth hand-off views*, `doc/integration.rst` section Release 1.2);
- the release run of release 1.2, commit 6b8752d: `make signoff` on a clean clone, SIGNOFF PASS at `qrd_partition` (27 checks) and at `charoite_qrd` (30 checks, with its `[frozen]` table and goals), run one after the other with peak memories of 19.7 and 20.8 GiB, and every project script in the same run, none run again by hand;
- the release run of release 1.1, commit 95c98b5: SIGNOFF PASS at `qrd_partition`, at the top of release 1.0 and at the top of release 1.1, and every project script on both releases; the 1.1 top's sign-off was killed by the out-of-memory killer in the whole run and passed when run again alone in the same clone;
- the release run of release 1.0, commit a04528a: SIGNOFF PASS at `qrd_partition` and at `charoite_qrd`, and every project script after it;
- the project's own checks, each seen to fail once on a bad input: scan shift simulation, four-state reset simulation, flat timing, clock insertion and skew, clock-tree slew, routed layout faults, SLVT share, utilization, IR drop per level, bus path cycles, bus plan, hand-off views, scan chains, spare cells.

Open, none of them a missed target (those with a key stand in `signoff/pending` with their figures):
- the top's clock share to the partition pins is 270.1 to 275.5 ps against the plan's 200 ps, and the west strip's latest sink is at 611.0 ps, 55 ps later than in release 1.1; the sum stays 39 ps under the 650 ps cap and the skew 20.7 ps under 120 ps;
- a metal-only fix of release 1.1's size gathers its spares from about nine groups, over up to 114 um at the register block's corner and 206 um at an east-strip station where any spare stands in for any kind, and farther kind by kind; no trial metal-only fix was run (review findings S4 and S5, with the `reg_clk` case documented only);
- the view writer leaves out arcs between two output pins of a cell, so the slow view of `egress_ready` reads 2.1 ps optimistic at SS through a full adder, within the comparison's 5 ps (`handoff_egress_ready`);
- release 1.1: the router shifted segments of 1,210 nets of release 1.0 that the ECO did not change, to make way for the new wires, and the new flop had 12.3 ps of setup slack at SS on the flow's extraction, since the ECO's repair aimed at hold only; both belong to the ECO of 1.1 and not to the new layouts of 1.2;
- `make lint-top` stops at the top module on twelve Verilator `PROCASSINIT` warnings in partition files (the reset flags `reset_low`, `reset_done` and `reset_seen`), as it did before release 1.2; the top's other units lint clean, and lint is not part of CI or sign-off;
- bench and mutant items that no port can show, listed under their own keys.

## Building and testing

The test command is

    bash .ci/run

which installs what it needs and runs `make ci`: sign-off's design and bench
checks, synthesis, placement with the spare cells, clock trees, detailed
routing and the top's hold ECO at full size, the placed and routed checks, the
early sign-off run, the floorplan and scan chain check, every unit test, the
four-state reset test, equivalence of both final netlists, the SLVT and
utilization checks, the scan shift test, the spare check and its fault run,
coverage and mutants, all for release 1.2. The steps run in three lanes side
by side (layout and mutants on 8 threads, simulations on 4, the checks and
the other sign-off runs on 3), each step's output goes to `build/ci/STEP.log`,
and a step whose input step failed is not run and counts as failed (run record
*CI in three lanes*; 33 passed, 0 failed in 18 minutes on a clean clone of
commit 6b8752d, on a machine shared with the release run).

It needs the machine's ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
Verilator, OpenROAD, KLayout and the sign-off command `signoff`, which judges
the design; only a whole run that ends in SIGNOFF PASS signs a level off. The
synthesis, layout, simulation and equivalence programs are reached through
`tools/`, whose `README.rst` gives their versions and the step each one runs.
`build/` holds every result and is never committed.

| Target | What it does |
|---|---|
| `make test` | model checks, unit benches, top-level bench and the bus tests |
| `make route-partition views-partition route-top eco-top` | both levels to routed layouts with their spare cells, the partition's LEF and Liberty for each corner, and the top's hold ECO |
| `make gds-partition gds-eco` | GDS of both levels |
| `make check-route check-floorplan check-slack` | routed faults and slack, floorplan and scan targets, placed slack |
| `make check-spares check-spares-fault` | spare count, mix, share, reach, ties and fixed placement of both levels, and the check's failure with one group left out |
| `make signoff` | every level to GDS, the sign-off command on the partition and then on the top, each with its peak memory recorded, and the project's own checks |
| `make signoff RELEASE=1.1` (or `1.0`) | the same for an earlier release, from its own commit in `build/release_VERSION` |
| `make flat-timing clock-report clock-slew` | flat timing and clock reports of both final levels |
| `make check-targets test-scan test-reset-x` | the targets that sign-off does not measure |
| `make equiv-partition equiv-top` | equivalence of the final netlists with the RTL |
| `make coverage signoff-mutants` | coverage and mutants at both levels |
| `make hold-correlation` | hold slack of the flow's extraction against a sign-off run's, which sizes the flow's margins |
| `make handoff` | the hand-off views of release 1.2 and the spare maps in `build/handoff/`, compared with the routed top |
| `make bus-plan picture` | the bus plan's figures and the layout pictures |

The run table is `runs/runs.csv`, with a record of each run that decided
something beside it, and `runs/signoff.csv` holds the figures of the release
run, which recorded them.
