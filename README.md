# Charoite-QRD

Charoite-QRD is the multi-permutation QR preprocessor of a 4x4 NR MIMO modem.
For every tone it takes a 4x4 complex channel matrix with 16-bit I and Q
entries and a block exponent, and triangularizes it by complex Householder
reflections once for each of the four stream orders, sharing the leading
reflections between orders. The block is built in ASAP7 at 1.2 GHz as the top
level `charoite_qrd` with four copies of the hardened partition
`qrd_partition`, each with eight 256x128 SRAMs, and eight more SRAMs of
channel buffer at the top.

![Placed top level: west strip with the channel buffer, four partitions, east strip with the result merge](doc/images/charoite_qrd.png)

The design is **not signed off**. Both levels are synthesized at full size and
placed on the designed floorplan, and the RTL passes its testbench, mutants
and early sign-off checks. Clock trees, routing, GDS, scan stitching and the
whole sign-off run are still to come. `LANES` is 4, which halves the planned
throughput (see the open items below).

## Targets and results

Figures come from commit 3f91c7a (synthesis and placement, `runs/placement_third.rst`)
unless the row names another run. Timing is at the slow corner with 5% derates
and the specification's uncertainty, on placed layouts with ideal clocks, so
it is an estimate until the layouts are routed and extracted.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, placed setup | 833 ps | partition +63.6 ps, top +62.0 ps, TNS 0 | `runs/placement_third.rst` |
| Register clock | 3,333 ps, asynchronous | constrained, crossings bounded | `constraints/` |
| Scan shift | 100 MHz | mode constrained; chains not yet stitched | `constraints/` |
| Uncertainty | 25 ps setup, 8 ps hold | in every SDC | `constraints/` |
| I/O budgets | ingress 300 ps, egress 420 ps, register port 1.6 ns | early sign-off sdc check passes | `runs/placement_third.rst` |
| Edges | ingress west, egress east, register port and clock south | floorplan check passes | `scripts/check_floorplan.py` |
| Outline | 2:1 | die 619.9 x 310.0 um | `doc/floorplan.rst` |
| Partition start utilization | 63% | 63.0% at derivation (commit 0b6e25e), 62.9% for the current netlist | `doc/floorplan.rst` |
| Top channels | at most 12 um | 10.10 um vertical, 10.21 um horizontal | `doc/floorplan.rst` |
| Layers | partitions M1-M6, top to M7, M8-M9 power | set in the flow; not routed yet | `mk/layout.mk` |
| Clock insertion and skew | at most 650 ps and 120 ps | not measured yet (no tree) | |
| Static IR drop | 3% a rail (2% top, 1% partition) | not measured yet | |
| SLVT share | at most 35% of cells | partition 3.1%, top 0.1% | `scripts/check_vt_mix.py` |
| Bus latency | at most 4 cycles each way | 4 cycles distribution, 2 cycles results | `make test-bus-latency` |
| Throughput | one tone every 4 cycles | one tone every 8 cycles at `LANES` = 4 (open) | bench `+test=workload` |
| Size | about 70,000 cells a partition, 310,000 in all | 78,437 a partition, 24,596 top, 338,344 in all | `runs/placement_third.rst` |
| Reference accuracy | error budget of the specification | met on the 512-tone set and 4,000 random tones | `model/README.rst` |

At `LANES` = 8 a partition synthesized to 143,460 cells (commit 65c44d5),
twice the plan and beyond the size that one sign-off run fits on this
machine. Four lanes came nearest the planned 70,000 cells, as the sizing rule
of the statement of work allows, and the design still builds and passes its
unit benches at eight.

## Status

Closed:
- specification, interface and review documents (`doc/`);
- bit-exact reference model with its error budget and vectors (`model/`, `tests/cases/`);
- full RTL of both levels (`rtl/`) and the self-checking testbench (`tb/`), with unit benches under `tests/unit/`;
- constraints by level and mode (`constraints/`) and port budgets (`doc/budgets.rst`);
- synthesis of both levels, floorplan, pins, power grid, scan-flop swap and placement (`flow/`, `mk/`);
- CI: `signoff run --only lock,design,bench` and mutants on both levels, the early sign-off run on both placed layouts, the flow through placement, the floorplan and slack checks, and every unit test (18 steps, about 41 minutes on a clean clone of commit dc24f17, `runs/ci_second.rst`).

Open (each with its figure in `signoff/pending`):
- throughput 8.0 cycles a tone against the locked goal of 4.0, from the choice of four lanes;
- the partition's whole sign-off run (`charoite_qrd:levels`), with clock trees, routing, GDS, scan chains, flat timing and IR drop;
- bench and mutant items that no port can show, listed under their own keys.

## Building and testing

The test command is

    bash .ci/run

which installs what it needs and runs `make ci`. The flow needs the machine's
ASAP7 platform (`$FLOW_HOME/platforms/asap7`), Verilator, OpenROAD and the
sign-off command `signoff`, which judges the design; only a whole run that
ends in SIGNOFF PASS signs it off. The synthesis, layout, simulation and
equivalence programs are reached through `tools/`, whose `README.rst` gives
their versions and the step each one runs. `build/` holds every result and is
never committed.

| Target | What it does |
|---|---|
| `make test` | model checks, unit benches, top-level bench and the bus latency test |
| `make synth-partition synth-top` | synthesis of both levels |
| `make place-partition place-top` | floorplan, scan-flop swap and placement |
| `make check-floorplan check-slack` | floorplan, scan and placed-slack checks |
| `make signoff-design signoff-early signoff-mutants` | sign-off checks that CI runs |
| `make picture` | the layout pictures in `doc/images/` |

The run table is `runs/runs.csv`, with a record of each run that decided
something beside it.
