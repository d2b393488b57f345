# Charoite-QRD

Charoite-QRD is the multi-permutation QR preprocessor of a 4x4 NR MIMO modem.
For every tone it takes a 4x4 complex channel matrix with 16-bit I and Q
entries and a block exponent, and triangularizes it by complex Householder
reflections once for each of the four stream orders, sharing the leading
reflections between orders. The block is built in ASAP7 at 1.2 GHz as the top
level `charoite_qrd` with four copies of the hardened partition
`qrd_partition`, each with eight 256x128 SRAMs, and eight more SRAMs of
channel buffer at the top.

![Routed top level of release 1.3: channel buffer SRAMs in the west strip, the four partitions, standard-cell density, the ingress, distribution and result buses, and the spare cell groups](doc/images/charoite_qrd.png)

## Releases

| Release | Commit | Change | Release run | Built by |
|---|---|---|---|---|
| 1.3 | a66ec11 | drops before alignment after a core reset set the new sticky flag STATUS.align_drop and no longer count in DROPPED_BEATS; ID version 0x04; a metal-only ECO on the routed top of 1.2 in 19 spare cells and the revision cell, partition and base layers unchanged | SIGNOFF PASS at `qrd_partition` (27 checks) and at the 1.3 top `charoite_qrd_1_3` (30 checks, with its `[frozen]` table against the 1.2 top and its goals), one level at a time, peak memory 22.3 and 21.6 GiB, every project script in the same run, the 1.2 base rebuilt as the same DEF files (run record *Release 1.3*, `runs/release_5.rst`) | `make signoff` |
| 1.2 | 6b8752d | new base layers at both levels with spare cell groups (60 in the partition, 49 at the top) and a revision field of tie cells; function of 1.1; ID version 0x03 | SIGNOFF PASS at `qrd_partition` (27 checks) and at `charoite_qrd` (30 checks), one level at a time, peak memory 19.7 and 20.8 GiB, every project script in the same run (run record *Release 1.2*, `runs/release_4.rst`) | `make signoff RELEASE=1.2` |
| 1.1 | 95c98b5 | a tone kept after a tone with `ingress_last` opens a new burst, so its quad carries `egress_first`; ID version 0x02; a functional ECO on the routed top of 1.0 | SIGNOFF PASS at `qrd_partition` and at the 1.1 top `charoite_qrd_1_1`, the 1.1 top run again alone after an out-of-memory kill (run record *Release 1.1*, `runs/release_3.rst`) | `make signoff RELEASE=1.1` |
| 1.0 | a04528a | first release | SIGNOFF PASS at `qrd_partition` and `charoite_qrd` (run record *Release 1.0*, `runs/release_2.rst`) | `make signoff RELEASE=1.0` |

**Release 1.3 is commit a66ec11.** It changes the register interface
(*Charoite-QRD interface*, rules marked (1.3)): a beat dropped while the
unpacker waits for alignment after a core reset sets the new sticky flag
STATUS[2] (align_drop), DROPPED_BEATS counts only the drops after alignment,
and ID reads 0x5152_0404. The change is a metal-only ECO on the routed top of
release 1.2 (run record *Metal-only ECO of release 1.3*): a scripted stage
chooses spare cells from the 1.2 spare table by query, reconnects them and
the revision ties, routes only the 48 changed nets with every other wire
held, and adds, removes, resizes and moves no cell. The partition and every
base layer of the top are those of release 1.2. The RTL of release 1.2 in
`rtl/` and its scripts and `make` targets stay as they were, and `make`
rebuilds its layouts: the release run of 1.3 built the same final DEFs of
both levels as the release run of 1.2, byte for byte, and GDS files equal
but for their write times (`make release-checksums`). The RTL, model and
bench changes are patches in `eco/release_1_3/`, which `make` applies to a
copy of the project in `build/release_1_3/`. Commits after a66ec11 change
only documents, run records and the open items. `LANES` is 4, which gives one tone every 8
cycles, the rate that the locked goal asks for.

Earlier releases are built from their own commits. `make RELEASE=1.2 GOAL`
clones this repository into `build/release_1.2`, checks out commit 6b8752d
and runs `make GOAL` there, and `RELEASE=1.1` and `RELEASE=1.0` do the same
with commits 95c98b5 and a04528a. Release 1.2 was last signed off by its own
release run (run record *Release 1.2*); its layouts were last built by the
release run of 1.3, as the same files. Releases 1.0 and 1.1 were last built
by the release run of release 1.1 (run record *Release 1.1*), which built
release 1.0's layouts again as the same files as its own release run. That
sign-off runs the two tops side by side and needs the machine to itself.

## Targets and results

Unless a row names another run, figures come from the release run of
release 1.3, `make signoff` on a clean clone of commit a66ec11 (run record
*Release 1.3*, `runs/release_5.rst`), on the partition of release 1.2 and the
top of release 1.3, and from the final layouts that it built, which are the
same files as the working build's. Timing is at the
corners and with the derates and uncertainty of the specification, on
extracted parasitics.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 833 ps at SS, hold at FF | partition +12.2 ps setup, +12.1 ps hold; top 0.0 ps setup (scan lockups that borrow; no flop path misses), +11.4 ps hold at FF (+13.9 ps in release 1.2); flat 0.0 ps setup at SS (four scan lockups that borrow), +11.6 ps hold at FF | sign-off, `make flat-timing` |
| Register clock | 3,333 ps, asynchronous | crossings bounded, both levels' `slack` pass | sign-off |
| Scan shift | 100 MHz | eight chains, reordered after the tree, shifted through every chain (9,150 to 9,154 flops; the two flops of the 1.3 ECO in chains 0 and 4, the other spare flops outside them); shift hold at FF +12.1 ps partition, +11.4 ps top; flat +11.6 ps | `make test-scan`, sign-off |
| Uncertainty | 25 ps setup, 8 ps hold | in every SDC | `constraints/` |
| I/O budgets | ingress 300 ps, egress 420 ps, register port 1.6 ns | sdc, constrained and clocks checks pass; least setup margin of a port 46.3 ps (`egress_valid`, release 1.2, run record *Fourth hand-off views*); the 1.3 views agree with the routed top within 2.1 ps; partition budgets in `doc/budgets.rst` | sign-off |
| Edges | ingress west, egress east, register port and clock south | floorplan check passes | `make check-floorplan` |
| Outline | 2:1, fixed at RTL freeze | die 619.92 x 309.96 um (192,150 um2 against the goal of 192,151), as in 1.1 | sign-off `goals` |
| Partition start utilization | 63% | 63.0% at the floorplan, 67.4% routed | `doc/floorplan.rst`, sign-off |
| Top channels | at most 12 um | 10.10 um vertical, 10.21 um horizontal | `doc/floorplan.rst` |
| Strip utilization | at most 75% | west strip 31.3%, east strip 59.4%, channels 3.8% and 2.1%, spares included | `make check-utilization` |
| Layers | partitions M1-M6, top to M7, M8-M9 power | as specified; routing and DRC checks pass | sign-off |
| Clock insertion and skew | at most 650 ps and 120 ps | every flop and SRAM within 611.0 ps, skew 99.3 ps; per partition P0 511.9-578.1, P1 511.7-578.0, P2 518.0-584.3, P3 518.7-585.0 ps, west strip up to 611.0 ps | `make clock-report`, `doc/integration.rst` |
| Clock tree slew | 60 ps at every tree pin (sign-off's clock pin limit) | 57.0 ps at SS, 43.2 ps at TT, 42.3 ps at FF | `make clock-slew` |
| Static IR drop | 3% a rail (2% top, 1% partition) | partition 0.30% (VDD) and 0.28% (VSS); top 1.32% and 1.16%; summed 1.61% and 1.44% | sign-off, `make check-ir` |
| SLVT share | at most 35% of cells | partition 11.6%, top 2.9%, whole block 10.8% | `make check-vt` |
| Bus latency | at most 4 cycles each way | 4 cycles distribution, 2 cycles results, as the bus plan gives them | `make check-bus-cycles`, `doc/bus_plan.rst` |
| Throughput | one tone every 8 cycles at `LANES` = 4 (locked goal) | 8.0 cycles a tone | bench `+test=workload` |
| Spare cells | 1% to 3% of each level's logic cells, every kind within 30 um of every logic cell | partition 60 groups, 1,080 cells, 1.12% of the final cells, worst reach 25.9 um; top 49 groups, 882 cells, 2.24%, worst reach 28.8 um in release 1.2; all FIXED; in the 1.3 top 19 spares are in use and the others reach every logic cell within 27.5 to 53.4 um kind by kind, a figure and not the rule | `make check-spares` |
| Size | about 70,000 cells a partition, 310,000 in all | 96,080 placed cells a partition (77,796 logic in synthesis), 39,366 at the top, 423,686 in all, spares and hold buffers included | sign-off, `make check-vt` |
| Coverage | 90% of lines and branches | `coverage` passes at both levels (99.8% of lines, 99.7% of branches at the 1.3 top, on the patched RTL; 100% in the partition) | sign-off |
| Reference accuracy | error budget of the specification | met on the 512-tone set and 4,000 random tones | `model/README.rst` |

At `LANES` = 8 a partition synthesized to 143,460 cells (commit 65c44d5),
twice the plan and beyond the size that one sign-off run fits on this
machine. Four lanes came nearest the planned 70,000 cells, as the sizing rule
of the statement of work allows.

## Status

Closed:
- specification, interface, review, floorplan, budget, bus plan and integration documents (`doc/`);
- bit-exact reference model with its error budget and vectors (`model/`, `tests/cases/`);
- RTL of both levels (`rtl/`), frozen for release 1.2 at commit 7bfbba6, and the self-checking testbench (`tb/`), with unit benches under `tests/unit/`; the change of release 1.3 as patches of the RTL, the model and the bench (`eco/release_1_3/`), with the new bench run `+test=align_drop`, which fails on the 1.2 RTL and passes on the patched RTL and on the ECO netlist;
- constraints by level and mode (`constraints/`) and port budgets (`doc/budgets.rst`, `signoff/qrd_partition.toml`);
- synthesis, floorplan, power grid, scan-flop swap, stitching and reordering, placement, spare cells, clock trees, routing, the top's scripted hold ECO (`flow/top/eco_hold.tcl`, `signoff/charoite_qrd_eco.toml`), fill and GDS (`flow/`, `mk/`);
- release 1.2: the function of 1.1 in the RTL, the revision cell (`rtl/qrd_revision.sv`) with all 16 tie cells kept through synthesis, repair and equivalence, the spare plan and its stage at both levels, its review before the release layouts (findings S1 to S6 in `doc/design_review.rst`), `make check-spares` on the placed and final layouts of both levels, seen to fail with one group left out (`make check-spares-fault`), and the hand-off spare maps (run record *Spare cells of release 1.2*);
- release 1.3: the metal-only ECO stage (`make eco-release`: `flow/top/eco_metal.tcl`, `eco_route.tcl`, `eco_metal_final.tcl`, `scripts/def_splice.py`, the change list `eco/release_1_3/changes.tcl`) with 0 cells added, removed, resized or moved and 48 nets routed again; its review before the release run (findings E1 to E4 in `doc/design_review.rst`, all minor, all fixed); equivalence of the ECO netlist with the patched RTL (`make equiv-release`); the frozen table and goals against the 1.2 top (`signoff/charoite_qrd_1_3.toml`); the 1.2 layouts rebuilt as the same files (`make release-checksums`, seen to fail on a wrong checksum); the spare check marking the 19 spares in use (`make check-spares`); the hand-off views of release 1.3, read back against the routed 1.3 top with no difference over 5 ps (2.1 ps at most), with the abstract's pins, shapes and obstructions those of release 1.2 (run record *Metal-only ECO of release 1.3*, `doc/integration.rst` section Release 1.3);
- hand-off views of release 1.2 (`make handoff` at commit 6b8752d): GDS, abstract LEF, Liberty at SS, TT and FF, both levels' netlists and SPEF at each corner, the `func` and `scan_shift` constraints and the spare maps of both levels, read back against the routed top with no difference over 5 ps; the abstract, pins and supply pins are those of release 1.1 (run record *Fourth hand-off views*, `doc/integration.rst` section Release 1.2);
- the release run of release 1.3, commit a66ec11: `make signoff` on a clean clone rebuilt the 1.2 base at both levels (the same DEFs, and GDS files equal but for their write times) and the 1.3 ECO, gave SIGNOFF PASS at `qrd_partition` (27 checks) and at `charoite_qrd_1_3` (30 checks, with its `[frozen]` table and the goals of 0 cells added, removed, resized and moved and at most 48 nets routed again), run one after the other with peak memories of 22.3 and 21.6 GiB, and passed every project script in the same run, none run again by hand;
- the release run of release 1.2, commit 6b8752d: `make signoff` on a clean clone, SIGNOFF PASS at `qrd_partition` (27 checks) and at `charoite_qrd` (30 checks, with its `[frozen]` table and goals), run one after the other with peak memories of 19.7 and 20.8 GiB, and every project script in the same run, none run again by hand;
- the release run of release 1.1, commit 95c98b5: SIGNOFF PASS at `qrd_partition`, at the top of release 1.0 and at the top of release 1.1, and every project script on both releases; the 1.1 top's sign-off was killed by the out-of-memory killer in the whole run and passed when run again alone in the same clone;
- the release run of release 1.0, commit a04528a: SIGNOFF PASS at `qrd_partition` and at `charoite_qrd`, and every project script after it;
- the project's own checks, each seen to fail once on a bad input: scan shift simulation, four-state reset simulation, flat timing, clock insertion and skew, clock-tree slew, routed layout faults, SLVT share, utilization, IR drop per level, bus path cycles, bus plan, hand-off views, scan chains, spare cells.

Open, none of them a missed target (those with a key stand in `signoff/pending` with their figures):
- the top's clock share to the partition pins is 270.1 to 275.5 ps against the plan's 200 ps, and the west strip's latest sink is at 611.0 ps, 55 ps later than in release 1.1; the sum stays 39 ps under the 650 ps cap and the skew 20.7 ps under 120 ps;
- the metal-only ECO of release 1.3 changes the masks M1 to M7 and V1 to V6, not only lower ones: a net whose pins change is routed again whole, and four of the 48 ran on M7 (two clock leaf nets, the STATUS read decode and a scan enable net); V7, M8, V8, M9, V9 and Pad are unchanged;
- after release 1.3 the top's remaining spares of seven kinds (inverter, NOR2, AND2, OR2, AOI21, OAI21, flop) lie up to 53.4 um from cells at the register block's west edge, over the plan's 30 um, since the change used the nearest ones; the hold chain of `reg_wdata[2]` and the scan buffer of the new flop took buffers from groups up to 63.0 um away;
- the worst hold of the top fell from +13.9 ps to +11.4 ps at FF (sign-off), on a scan path whose net the ECO routed again shorter;
- `+test=align_drop` aims a write of 1 to STATUS[2] at the edge on which a drop sets the flag by the read timing that it measures, on the assumption that a write is performed on the same edge as a read; it runs with one seed at the default period, and a write of 1 to STATUS[2] that a register reset makes happen twice is not simulated;
- the view writer leaves out arcs between two output pins of a cell, so the slow view of `egress_ready` reads 2.1 ps optimistic at SS through a full adder, within the comparison's 5 ps, in releases 1.2 and 1.3 alike (`handoff_egress_ready`);
- the flow scripts of release 1.2 (`flow/common/route.tcl`, `final_checks.tcl`, `flow/top/eco_shift_hold.tcl`) call the layout program's own wiring and rule checks directly rather than through `tools/pnr_checks.tcl`, which only the 1.3 stage uses; they are left as released so that `make` rebuilds release 1.2 from them;
- release 1.1: the router shifted segments of 1,210 nets of release 1.0 that the ECO did not change, to make way for the new wires, and the new flop had 12.3 ps of setup slack at SS on the flow's extraction, since the ECO's repair aimed at hold only; both belong to the ECO of 1.1 and not to the new layouts of 1.2;
- `make lint-top` stops at the top module on twelve Verilator `PROCASSINIT` warnings in partition files (the reset flags `reset_low`, `reset_done` and `reset_seen`), as it did before release 1.2; the top's other units lint clean, and lint is not part of CI or sign-off;
- bench and mutant items that no port can show, listed under their own keys.

## Building and testing

The test command is

    bash .ci/run

which installs what it needs and runs `make ci`: sign-off's design and bench
checks, synthesis, placement with the spare cells, clock trees, detailed
routing and the top's hold ECO at full size for release 1.2, then the
metal-only ECO of release 1.3 on that top, the placed and routed checks, the
early sign-off run, the floorplan and scan chain check, every unit test, the
four-state reset test, equivalence of the partition and of both tops with
their RTL, sign-off's `frozen` check of the 1.3 top, the SLVT and
utilization checks, the scan shift test and the spare check of the 1.3 top,
the spare check's fault run, and coverage and mutants of both the 1.2 RTL and
the patched RTL of release 1.3. The steps run in three lanes side by side
(layout and mutants on 8 threads, simulations on 4, the checks and the other
sign-off runs on 3), each step's output goes to `build/ci/STEP.log`, and a
step whose input step failed is not run and counts as failed (run record *CI
in three lanes*; 39 passed, 0 failed in 29 minutes on a clean clone of
commit a66ec11, on a machine shared with the release run).

It needs the machine's ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
Verilator, OpenROAD, KLayout and the sign-off command `signoff`, which judges
the design; only a whole run that ends in SIGNOFF PASS signs a level off. The
synthesis, layout, simulation and equivalence programs are reached through
`tools/`, whose `README.rst` gives their versions and the step each one runs.
`build/` holds every result and is never committed.

| Target | What it does |
|---|---|
| `make test` | model checks, unit benches, top-level bench and the bus tests |
| `make route-partition views-partition route-top eco-top` | both levels of release 1.2 to routed layouts with their spare cells, the partition's LEF and Liberty for each corner, and the top's hold ECO |
| `make eco-release gds-release` | the metal-only ECO of release 1.3 on that top, and its GDS |
| `make release-source release-synth release-bench` | the patched copy of release 1.3 in `build/release_1_3/`, its netlist, and its bench and model checks |
| `make equiv-release frozen-release release-checksums` | the ECO netlist against the patched RTL, sign-off's frozen check of the 1.3 top, and the rebuilt 1.2 layouts against the 1.2 release run's checksums |
| `make gds-partition gds-eco` | GDS of both levels of release 1.2 |
| `make check-route check-floorplan check-slack` | routed faults and slack, floorplan and scan targets, placed slack |
| `make check-spares check-spares-fault` | spare count, mix, share, reach, ties and fixed placement of both levels, and the check's failure with one group left out |
| `make signoff` | every level to GDS through the 1.3 ECO, the checksums of the 1.2 base, the sign-off command on the partition and then on the 1.3 top, each with its peak memory recorded, and the project's own checks on the 1.3 top |
| `make signoff RELEASE=1.2` (or `1.1`, `1.0`) | the same for an earlier release, from its own commit in `build/release_VERSION` |
| `make flat-timing clock-report clock-slew` | flat timing and clock reports of both final levels |
| `make check-targets test-scan test-reset-x` | the targets that sign-off does not measure |
| `make equiv-partition equiv-top` | equivalence of the final netlists of release 1.2 with its RTL |
| `make coverage signoff-mutants` | coverage and mutants at both levels |
| `make hold-correlation` | hold slack of the flow's extraction against a sign-off run's, which sizes the flow's margins |
| `make handoff` | the hand-off views of release 1.3 and the spare maps in `build/handoff/`, compared with the routed top |
| `make bus-plan picture` | the bus plan's figures and the layout pictures |

The run table is `runs/runs.csv`, with a record of each run that decided
something beside it, and `runs/signoff.csv` holds the figures of the release
run, which recorded them.
