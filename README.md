# Charoite-QRD

Charoite-QRD is the multi-permutation QR preprocessor of a 4x4 NR MIMO modem.
For every tone it takes a 4x4 complex channel matrix with 16-bit I and Q
entries and a block exponent, and triangularizes it by complex Householder
reflections once for each of the four stream orders, sharing the leading
reflections between orders. The block is built in ASAP7 at 1.2 GHz as the top
level `charoite_qrd` with four copies of the hardened partition
`qrd_partition`, each with eight 256x128 SRAMs, and eight more SRAMs of
channel buffer at the top.

![Routed top level of release 1.4: channel buffer SRAMs in the west strip, the four partitions, standard-cell density, the ingress, distribution and result buses, and the spare cell groups](doc/images/charoite_qrd.png)

## Releases

| Release | Commit | Change | Release run | Built by |
|---|---|---|---|---|
| 1.4 | 5f1e95b (layouts) | the power measures of section Power management of the specification on new base layers at both levels; the filling bank closes once ingress is disabled and drained; ports, registers and ID of the 1.4 base | not signed off: `qrd_partition` SIGNOFF OPEN (27 passed, two scan enable pins 0.2 ps over the slew limit), `charoite_qrd` SIGNOFF OPEN (28 passed, its clock power 0.009 mW over its goal), block 219.996 mW (run records *Held tones and the second top of release 1.4*, *Power measures of release 1.4*) | sign-off runs of the layouts that `make` builds |
| 1.3 | a66ec11 | drops before alignment after a core reset set the new sticky flag STATUS.align_drop and no longer count in DROPPED_BEATS; ID version 0x04; a metal-only ECO on the routed top of 1.2 in 19 spare cells and the revision cell, partition and base layers unchanged | SIGNOFF PASS at `qrd_partition` (27 checks) and at the 1.3 top `charoite_qrd_1_3` (30 checks, with its `[frozen]` table against the 1.2 top and its goals), one level at a time, peak memory 22.3 and 21.6 GiB, every project script in the same run, the 1.2 base rebuilt as the same DEF files (run record *Release 1.3*, `runs/release_5.rst`); rebuilt from its own commit by `make signoff RELEASE=1.3` on a clean clone of commit f079d2b as the same DEF files, with SIGNOFF PASS at `qrd_partition` (27 checks) and at `charoite_qrd_1_3` (30 checks, its record check holding the figures to the release run's within 2%) and every project script passing, in 127.1 minutes (run record *Release 1.3 rebuilt from its own commit*, `runs/release_6.rst`) | `make signoff RELEASE=1.3` |
| 1.2 | 6b8752d | new base layers at both levels with spare cell groups (60 in the partition, 49 at the top) and a revision field of tie cells; function of 1.1; ID version 0x03 | SIGNOFF PASS at `qrd_partition` (27 checks) and at `charoite_qrd` (30 checks), one level at a time, peak memory 19.7 and 20.8 GiB, every project script in the same run (run record *Release 1.2*, `runs/release_4.rst`) | `make signoff RELEASE=1.2` |
| 1.1 | 95c98b5 | a tone kept after a tone with `ingress_last` opens a new burst, so its quad carries `egress_first`; ID version 0x02; a functional ECO on the routed top of 1.0 | SIGNOFF PASS at `qrd_partition` and at the 1.1 top `charoite_qrd_1_1`, the 1.1 top run again alone after an out-of-memory kill (run record *Release 1.1*, `runs/release_3.rst`) | `make signoff RELEASE=1.1` |
| 1.0 | a04528a | first release | SIGNOFF PASS at `qrd_partition` and `charoite_qrd` (run record *Release 1.0*, `runs/release_2.rst`) | `make signoff RELEASE=1.0` |

**Release 1.3, commit a66ec11, is the latest release.** It changes the
register interface (*Charoite-QRD interface*, rules marked (1.3)): a beat
dropped while the unpacker waits for alignment after a core reset sets the
new sticky flag STATUS[2] (align_drop), DROPPED_BEATS counts only the drops
after alignment, and ID reads 0x5152_0404. It is a metal-only ECO on the
routed top of release 1.2 (run record *Metal-only ECO of release 1.3*): a
scripted stage chose spare cells from the 1.2 spare table by query,
reconnected them and the revision ties, and routed only the 48 changed nets,
adding, removing, resizing and moving no cell. `LANES` is 4, which gives one
tone every 8 cycles, the rate that the locked goal asks for.

**The tree holds release 1.4, which is not signed off.** It has the ports,
the registers and the ID (0x5152_0504) of the 1.4 base, with one change of
function: once CONTROL.ingress_enable is 0, the unpacker holds no beat and
the other channel-buffer bank has drained, the filling bank closes, so every
tone accepted before the write of 0 leaves without further input, the last
quad padded (*Charoite-QRD interface*, rules marked (1.4); run record *Held
tones and the second top of release 1.4*, `runs/held_tones_1_4.rst`). It
lowers the power on the workload by the measures of the specification's
section Power management, on new base layers at both levels:
- a clock gate (ICGx8DC) in front of each of the 40 SRAMs, enabled by the
  SRAM's own enable, with `scan_en` as its test enable;
- clock gates on the valid of the registers that carried data in about 12%
  of the cycles (distribution, stations, feedthrough, channel buffer write
  request, result store write delays and word masks);
- 49 gates a partition on the engine's 4,697 stage flops, opened by the
  static schedule;
- a Vt recovery stage after routing that swaps L to R and SL to L on cells
  with setup slack, at both levels (`doc/flow.rst`, section Vt recovery);
- at the top, smaller buffers behind the clock gates, and a repair of the
  routed clock nets that read over 55 ps at SS, which keep the clock slew
  under 60 ps at SS.

The plan was reviewed before the RTL changed (findings P1 to P12 in
`doc/design_review.rst`), and every gate has a test that counts its clock
against its unit's valid or the schedule (`make test-gating
test-engine-gating` and their fault runs). The figures of each measure are
in the run record *Power measures of release 1.4* (`runs/power_1_4.rst`).
Every power figure of a level with SRAMs rests on the kit's one typical SRAM
view and is an estimate, and 113.7 mW of the block's saving is what that view
charges to the SRAM clock pins on every edge, which a memory that stops its
own clock when disabled would not draw; the rest of the SRAM gates' saving,
in the tree, gates and wiring, is about 0.14 mW a level.

The sign-off runs of release 1.4 were made on this machine on the layouts
that commit 5f1e95b builds, one level at a time with `--record`, with the
project's own checks on the same layouts (run record *Held tones and the
second top of release 1.4*). They are not one `make signoff` from an empty
build. `qrd_partition` ended SIGNOFF OPEN with the same figures as the run of
commit 0365493: all three power goals pass, and two scan enable pins read
0.2 ps over the kit's slew limit at SS. `charoite_qrd` ended SIGNOFF OPEN, 28 checks passed: its clock power of 4.209 mW misses the 4.2 mW goal by 0.009 mW (4.469 mW on the layouts of commit 0365493), and its levels check is open behind the partition; the block's 219.996 mW and the top's logic of 11.530 mW meet their goals. Release 1.4 is
therefore not released.

Earlier releases are built from their own commits. `make RELEASE=1.3 GOAL`
clones this repository into `build/release_1.3`, checks out commit a66ec11
and runs `make GOAL` there, and `RELEASE=1.2`, `1.1` and `1.0` do the same
with commits 6b8752d, 95c98b5 and a04528a. The release tree takes
`runs/signoff.csv` from the commit that recorded the release run, so that
sign-off's record check holds the rebuild to the release run's figures;
only the rebuild of 1.3 has been run in this way. Release 1.2 was last
signed off by its own release run (run record *Release 1.2*); its layouts
were last built by the rebuild of release 1.3, as the same files. Releases 1.0
and 1.1 were last built by the release run of release 1.1 (run record
*Release 1.1*), which built release 1.0's layouts again as the same files as
its own release run. That sign-off runs the two tops side by side and needs
the machine to itself.

## Targets and results

### Release 1.4

Figures of release 1.4 come from the sign-off runs of the layouts that
commit 5f1e95b builds, run one level at a time in this machine's build folder
with `--record`, and from the project's own checks on the same layouts (run
records *Held tones and the second top of release 1.4*,
`runs/held_tones_1_4.rst`, and *Power measures of release 1.4*,
`runs/power_1_4.rst`). The partition's layout and figures are those of commit
0365493. Power is at TT on the workload, and every power figure of a level
with SRAMs is an estimate on the kit's one typical SRAM view.

| Target | Specification | Result | Source |
|---|---|---|---|
| Block power | at most 260 mW, each partition at its own run's power | 219.996 mW (378.9 in release 1.3) | sign-off `goals` of the top |
| Partition power | at most 56.0 mW | 47.032 mW (80.300 in release 1.3) | sign-off `goals` |
| Partition logic, SRAMs apart | at most 34.0 mW | 26.773 mW (37.306) | sign-off `goals` |
| Partition clock power | at most 6.0 mW | 5.137 mW (6.809) | sign-off `goals` |
| Top logic, SRAMs and partitions apart | at most 12.5 mW | 11.530 mW (14.655) | sign-off `goals` of the top |
| Top clock power | at most 4.2 mW | 4.209 mW (4.943), missed by 0.009 mW and open | sign-off `goals` of the top |
| Logic leakage of the block at SS, SRAMs apart | at most 4.8 mW | 3.947 mW (6.665 in the 1.4 base) | `make check-leakage` |
| Core clock | 833 ps at SS, hold at FF | partition +2.1 ps setup at SS, +13.7 ps hold at FF; top 0.0 ps setup at SS (scan lockups that borrow), +12.3 ps hold at FF; flat 0.0 ps setup at SS (three scan lockups that borrow), +12.7 ps hold at FF | sign-off, `make flat-timing` |
| Clock insertion and skew | at most 650 ps and 120 ps | every flop and SRAM within 626.4 ps, skew 71.5 ps; partitions 560.6 to 608.3 ps, west strip up to 619.9 ps, east strip up to 626.4 ps | `make clock-report` |
| Clock tree slew | 60 ps at every tree pin, held at SS | 52.4 ps at SS, 45.8 ps at TT, 44.7 ps at FF (60.4 ps at SS before the routed clock repair) | `make clock-slew` |
| SLVT share | at most 35% of cells | partition 9.4%, top 0.4%, whole block 8.6%, with 44,747 and 34,262 R cells | `make check-vt` |
| Static IR drop | 3% a rail (2% top, 1% partition) | partition 0.23%, top 0.77% (VDD) and 0.68% (VSS) | sign-off, `make check-ir` |
| Spare cells | the rules of 1.2 and the dense plan of 1.4 | every rule on both placed and both final levels; every front-end flop within 28.51 um of its second `reg_clk` spare on the final top | `make check-spares` |
| Scan shift | every chain | eight chains of 9,178 to 9,183 flops shifted | `make test-scan` |
| Throughput | 8.0 cycles a tone | 8.0 | bench `+test=workload` |
| Sign-off | SIGNOFF PASS at both levels | `qrd_partition` SIGNOFF OPEN (27 passed; open: electrical, two scan enable pins at 320.2 and 320.0 ps against 320 ps at SS); `charoite_qrd` SIGNOFF OPEN (28 passed; open: the clock power goal, and levels behind the partition) | sign-off |

### Release 1.3

Unless a row names another run, figures are those of release 1.3, from its
release run, `make signoff` on a clean clone of commit a66ec11 (run record
*Release 1.3*, `runs/release_5.rst`), on the partition of release 1.2 and the
top of release 1.3, and from the final layouts that it built. The rebuild
by `make signoff RELEASE=1.3` on commit f079d2b built the same final DEFs at
both levels and gave the same slack, drop and power figures (run record
*Release 1.3 rebuilt from its own commit*).
Timing is at the corners and with the derates and uncertainty of the
specification, on extracted parasitics. The 1.4 base of the tree is not
signed off, and its figures are given only where a row says so.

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
| Spare cells | 1% to 3% of each level's logic cells, every kind within 30 um of every logic cell | release 1.3: partition 60 groups, 1,080 cells, 1.12% of the final cells, worst reach 25.9 um; top 49 groups, 882 cells, 2.24%, worst reach 28.8 um in release 1.2, and in the 1.3 top 19 spares in use and the others within 27.5 to 53.4 um kind by kind, a figure and not the rule; 1.4 base: top 56 groups, 896 cells, 2.89% placed and 2.24% final, worst reach 28.97 um, two spares of every kind within 28.38 um of every cell of the register block, the register front end and the unpacker, spare `reg_clk` flops within 28.57 um of every front-end flop, two delay cells within 21.11 um of every register port buffer (layouts built from commit a3d4602) | `make check-spares` |
| Size | about 70,000 cells a partition, 310,000 in all | 96,080 placed cells a partition (77,796 logic in synthesis), 39,366 at the top, 423,686 in all, spares and hold buffers included | sign-off, `make check-vt` |
| Coverage | 90% of lines and branches | `coverage` passes at both levels (99.8% of lines, 99.7% of branches at the 1.3 top, on the patched RTL; 100% in the partition) | sign-off |
| Reference accuracy | error budget of the specification | met on the 512-tone set, 4,000 random tones and 30,000 normalized tones drawn with condition numbers up to 100 | `model/README.rst` |

At `LANES` = 8 a partition synthesized to 143,460 cells (commit 65c44d5),
twice the plan and beyond the size that one sign-off run fits on this
machine. Four lanes came nearest the planned 70,000 cells, as the sizing rule
of the statement of work allows.

## Status

Closed:
- specification, interface, review, floorplan, budget, bus plan and integration documents (`doc/`);
- bit-exact reference model with its error budget and vectors (`model/`, `tests/cases/`);
- RTL of both levels (`rtl/`) and the self-checking testbench (`tb/`), with unit benches under `tests/unit/`; the RTL holds the function of release 1.3 with ID version 0x05, and the testbench's `+test=align_drop` sees the edge of a register write at `ingress_ready` instead of taking it from a read; the specification's Verification section gives what the workload run drives and its share of cycles at full throughput (98.02%);
- constraints by level and mode (`constraints/`) and port budgets (`doc/budgets.rst`, `signoff/qrd_partition.toml`);
- synthesis, floorplan, power grid, scan-flop swap, stitching and reordering, placement, spare cells, clock trees, routing, the top's scripted hold ECO (`flow/top/eco_hold.tcl`, `signoff/charoite_qrd_eco.toml`), fill and GDS (`flow/`, `mk/`); the flow reaches the layout program's own wiring and rule checks only through `tools/pnr_checks.tcl`;
- `make lint-top` and `make lint-partition` pass, and run with the tests; the assertion reset flags of four partition units are waived by name (`tests/unit/reset_flags.vlt`);
- the spare plan of the 1.4 base (`flow/common/spares.toml`, `doc/floorplan.rst` section Spare cells): the groups that placement adds at the register block, the register front end and the unpacker, the `reg_clk` spare flops and the delay cells at the register port, held by `make check-spares` and shown failing without the added groups by `make check-spares-fault`;
- where the power of release 1.3 and of the 1.4 base goes, by unit, cell class, clock gate and hold path, with leakage and slack headroom at SS and a ranked recovery plan (run record *Where the power goes*, `make power-report`);
- release 1.3: the metal-only ECO on the 1.2 top, its review (findings E1 to E4 in `doc/design_review.rst`), its release run with SIGNOFF PASS at both levels and every project script passing (run record *Release 1.3*), and its hand-off views (`doc/integration.rst` section Release 1.3); `make signoff RELEASE=1.3` on a clean clone of commit f079d2b rebuilt it from commit a66ec11 as the same DEF files and gave SIGNOFF PASS at both levels, every project script passing, with the record check holding its figures to the release run's (run record *Release 1.3 rebuilt from its own commit*); the first rebuild, on commit 32a6a83, had failed the 1.3 top's record check alone, since the release commit lacks the figures that its release run recorded;
- the release runs of releases 1.2, 1.1 and 1.0, each with SIGNOFF PASS at both levels (run records *Release 1.2*, *Release 1.1*, *Release 1.0*);
- the project's own checks, each seen to fail once on a bad input: scan shift simulation, four-state reset simulation, flat timing, clock insertion and skew, clock-tree slew, routed layout faults, SLVT share, utilization, IR drop per level, bus path cycles, bus plan, hand-off views, scan chains, spare cells, power tables.

Closed in release 1.4 (not signed off as a release):
- the power plan (*Charoite-QRD specification*, section Power management) and its review (findings P1 to P12), the power goals of both levels in their own sign-off configurations, and `make check-leakage` with its fault run;
- the SRAM clock gates, the gates on the valid of the free registers and the engine stage gates in the RTL, with the live share of every engine stage measured on the workload; the partition and top benches pass in both simulators, and so do the unit benches and lint;
- `make test-gating` and `make test-engine-gating`, which count every new gate's clock rises against its unit's valid or the schedule on the workload, and their fault runs, which fail on gates held open and on a cut SRAM test enable; the partition's own bench counts for sign-off's mutants, which pass at both levels;
- the Vt recovery stage after routing at both levels with the R libraries, the threshold's derivation in `doc/flow.rst`, and `make check-vt-fault`;
- the clock tree study of the partition (run record *Clock tree power*) and the top's smaller gate buffers;
- the filling bank's close once ingress is disabled and drained, in the RTL, the specification, the interface and the reference model (`INGRESS_STOP`, with stops in its stream check); `make test-ingress-stop`, which failed on commit 2e3b7f3 (TONES_OUT 64 of 70) and passes at 4 and 8 lanes, also counts for the top's coverage and mutants;
- `check-spares` demotes only the miss that a pending row names, by rule, instance and bound, shown by `make check-spares-open-fault`; the written reason of the `scan_out` exception in `func` names the `reg_clk` lockup and says that neither setup nor hold is checked;
- the routed clock slew repair of the top (`flow/top/routed_clock_slew.tcl`, `doc/flow.rst`);
- the specification's corrections: an error budget whose limits hold over normalized tones up to a condition number of 100 (measured over 32,226 tones by `make test-model` and 2.02 million in five further runs), the reflector arithmetic as the block computes it, how errors are measured, when `ingress_ready` is high, the edges of TONES_IN and TONES_OUT, the latency at 8 lanes, the edges of an access around a core reset, the idle register port, and the clocks' periods and stops.

Open (those with a key stand in `signoff/pending` with their figures):
- release 1.4 is not signed off: the top's clock power is 4.209 mW against its 4.2 mW goal (`charoite_qrd:goals:clock_power_mw`), the partition's two scan enable pins read 320.2 and 320.0 ps against 320 ps at SS (`qrd_partition:electrical:*`); no single `make signoff` from an empty build was run for it, and 1.4 is not handed off, though its views were built and read back (integration notes, section Release 1.4);
- the top's mutants reach 26 of 30 only with the bench of tones held with ingress disabled; the design's own bench alone catches 25 of 30 (83.3% against 85%), which is what a run with `--release` counts; the survivors of the draw (two clock gate enables stuck at 1, a clock gate's inverted clock in a partition's tag store, two saturations that no legal input reaches, and an inverted slot clear of the result store) were not given tests;
- the error budget's R and reflector limits rest on measurement, not on a bound: the worst reflector error over 2.02 million normalized tones is 181 LSB against 384;
- `make bench-verilator` holds the processor time of the 12 runs to 40 s; they took 33.6 to 37.8 s, depending on the machine's load;
- the saving of the SRAM clock gates rests on the kit's one typical SRAM view, which charges every edge; 113.7 mW of the block's saving is that charge, and the tree above the gates was not separated from the other measures;
- `make signoff RELEASE=1.2` (and `1.1`, `1.0`) with the recorded figures of its release run has not been run; their release commits lack those figures too, so without them the record check would fail as it did in the first rebuild of 1.3;
- the power record assigns cells without an RTL name to the unit of the named cells they drive and hold cells to the kind of path where their chain ends, its savings other than Vt are estimates from the tables rather than runs, the SRAM figures rest on the kit's one typical SRAM view, and its sections by unit, gate and headroom describe release 1.3, the 1.4 base having only its summary and class figures;
- the top's spare groups leave out the XOR2 to keep the added groups within the 3% share (an XOR takes a NOR2 and an AOI21 of one group), and the dense reach (28.38 um) and the `reg_clk` flops' reach (28.57 um) leave under 2 um of the 30 um rule; repair buffers and port buffers inside the three blocks are not counted among their cells;
- `+test=align_drop` takes the edge of a write to STATUS from writes to CONTROL with the same request timing, by the interface's rule that every address is performed on the same edge; a STATUS write alone one edge early whose clear wins would pass, only one phase of `clk` against `reg_clk` is run, with one seed, and a write of 1 to STATUS[2] that a register reset makes happen twice is not simulated;
- the top's clock share to the partition pins is 270.1 to 275.5 ps against the plan's 200 ps, and the west strip's latest sink is at 611.0 ps in release 1.3; the sum stays 39 ps under the 650 ps cap and the skew 20.7 ps under 120 ps;
- the metal-only ECO of release 1.3 changed the masks M1 to M7 and V1 to V6, not only lower ones, since a net whose pins change is routed again whole; after it the top's remaining spares lay up to 53.4 um from the register block, and its worst hold fell from +13.9 ps to +11.4 ps at FF; the 1.4 spare plan answers the spare reach on the new base;
- the view writer leaves out arcs between two output pins of a cell, so the slow view of `egress_ready` reads 2.1 ps optimistic at SS through a full adder, within the comparison's 5 ps, in releases 1.2 and 1.3 alike (`handoff_egress_ready`);
- release 1.1: the router shifted segments of 1,210 nets of release 1.0 that the ECO did not change, and the new flop had 12.3 ps of setup slack at SS on the flow's extraction; both belong to the ECO of 1.1;
- bench and mutant items that no port can show, listed under their own keys.

## Building and testing

The test command is

    bash .ci/run

which installs what it needs and runs `make ci` on the tree: sign-off's
design and bench checks, synthesis, placement with the spare cells, clock
trees, detailed routing and the top's hold ECO at full size at both levels,
the placed and routed checks, the early sign-off run, the floorplan and scan
chain check, every unit test and both lint runs, the four-state reset test,
equivalence of the partition and of the top with their RTL, the SLVT and
utilization checks and the SLVT check's fault run, the scan shift test, the
spare check and its two fault runs, the gate-count benches and their fault runs,
the bench of tones held with ingress disabled,
the leakage check's fault run, and coverage and mutants at both levels. The steps run in three lanes side
by side (layout and mutants on 8 threads, simulations on 4, the checks and
the other sign-off runs on 3), each step's output goes to
`build/ci/STEP.log`, and a step whose input step failed is not run and
counts as failed (run record *CI in three lanes*; on a clean clone of commit
5f1e95b beside two sign-off runs, 42 passed and the Verilator bench failed
on its wall time, which the check no longer counts from commit d800233).

It needs the machine's ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
Verilator, OpenROAD, KLayout and the sign-off command `signoff`, which judges
the design; only a whole run that ends in SIGNOFF PASS signs a level off. The
synthesis, layout, simulation and equivalence programs are reached through
`tools/`, whose `README.rst` gives their versions and the step each one runs.
`build/` holds every result and is never committed.

| Target | What it does |
|---|---|
| `make test` | model checks, unit benches, lint, top-level bench and the bus tests |
| `make route-partition views-partition route-top eco-top` | both levels to routed layouts with their spare cells, the partition's LEF and Liberty for each corner, and the top's hold ECO |
| `make gds-partition gds-eco` | GDS of both levels |
| `make check-route check-floorplan check-slack` | routed faults and slack, floorplan and scan targets, placed slack |
| `make check-spares check-spares-fault check-spares-open-fault` | spare count, mix, share, reach, the added groups' rules, ties and fixed placement of both levels, the check's failure without a group and without the added groups, and an open key that demotes only the miss that it names |
| `make test-ingress-stop` | tones held with ingress disabled, at 4 and 8 lanes: every egress word and flag, and the counters |
| `make signoff` | every level of the tree to GDS, the sign-off command on the partition and then on the top after its hold ECO, each with its peak memory recorded, and the project's own checks |
| `make signoff RELEASE=1.3` (or `1.2`, `1.1`, `1.0`) | the same for a release, from its own commit in `build/release_VERSION` |
| `make power-report` | the power tables of both levels from their sign-off runs (`POWER_PARTITION`, `POWER_TOP`), with leakage and setup slack at SS, and `make power-report-fault` |
| `make check-leakage check-leakage-fault` | the block's logic leakage at SS against 4.8 mW, from the power tables, and the check's failure on the 1.4 base's figures |
| `make test-gating test-engine-gating` | every clock gate of release 1.4 counted against its unit's valid or the schedule on the workload, with `test-gating-fault` and `test-engine-gating-fault` |
| `make check-vt check-vt-fault` | the SLVT share of both final netlists, and the check's failure with the R cells made SL |
| `make flat-timing clock-report clock-slew` | flat timing and clock reports of both final levels |
| `make check-targets test-scan test-reset-x` | the targets that sign-off does not measure |
| `make equiv-partition equiv-top` | equivalence of the final netlists with the RTL |
| `make coverage signoff-mutants` | coverage and mutants at both levels |
| `make hold-correlation` | hold slack of the flow's extraction against a sign-off run's, which sizes the flow's margins |
| `make handoff` | hand-off views and spare maps in `build/handoff/`, compared with the routed top; `make handoff RELEASE=1.3` gives those of the latest release |
| `make bus-plan picture` | the bus plan's figures and the layout pictures |

The run table is `runs/runs.csv`, with a record of each run that decided
something beside it, and `runs/signoff.csv` holds the figures that the
sign-off runs of the 1.4 layouts recorded for both levels, beside those of
the earlier release tops.
