First runs of the target checks
===============================

Four targets of the specification are not measured by sign-off, so the
project checks them with its own scripts: the SLVT share, the utilization of
the partition core and of the top's regions, the IR drop shared between the
levels, and the cycle counts of the bus paths. ``make check-targets`` runs all
four, and each fails when its input is missing. Every check was first run on
an input made to fail, then on the design.

The checks were written before the final layouts existed, against the placed
DEFs in the build area, which predate the current outline (die 615.6 x
307.8 um, partition 249.3 x 146.9 um), and against netlists written from those
DEFs into ``build/checks/``. The routed partition came later
and was checked as well. The top was not routed, and no whole sign-off report
existed, by the end of these runs.

What each check counts
----------------------

==================  ==============================================================
Check               Rule
==================  ==============================================================
SLVT share          SLVT cells over all standard cells of a level's netlist, at
                    most 35%. Taps, fill and decap cells are left out, because
                    they switch nothing, their flavour is the flow's choice and
                    their number follows the area. Sign-off's cell count leaves
                    out the same cells. The whole block is also judged, as the
                    top's cells plus four times the partition's.
Partition core      cells, taps and SRAMs over the core (the rows' extent), 60%
                    to 75%, as in the floorplan reference's checks
Top regions         cells and taps of the west strip, east strip, vertical
                    channel and horizontal channel over the free rows of that
                    region, at most 75%. A cell belongs to the region that
                    holds its centre. Rows are cut around SRAMs, halos and
                    partitions, so the free rows are the area the placer may
                    use. Channels are at most 12 um wide.
IR drop             each supply net's drop from a level's report against the
                    share in its limits file (1.0% partition, 2.0% top), and the
                    two levels added on each net against 3%
Bus cycles          the bus latency test, run with the counts of the
                    specification's bus table, then every partition's measured
                    counts against that table and its 4-cycle bounds
==================  ==============================================================

The floorplan reference holds the top under 75% as a whole, and the same limit
is applied to each region. The regions' planned loads are far lower, since the
strips are sized by their SRAM columns and by the minimum width of a logic
column rather than by their logic, so a region near the limit would point at
logic placed away from where the plan puts it.

Runs on bad inputs
------------------

The SLVT check with its limit lowered to 10%::

    python3 scripts/check_vt_mix.py --most-slvt 0.10 build/checks/qrd_partition/placed.v build/checks/charoite_qrd/placed.v
    vt mix: build/checks/qrd_partition/placed.v: 87111 cells (lvt 76986, slvt 10125), slvt 11.6% against 10%: over
    vt mix: charoite_qrd with 4 x qrd_partition: 377470 cells (lvt 336373, slvt 41097), slvt 10.9% against 10%: over

The utilization check on ``tests/cases/utilization_over.def``, two rows of
2.16 um with three flops and a buffer::

    partition core                1.2        0.9        0.0        81.2%    60% to 75%
    FAIL: partition core utilization 81.2% is outside 60% to 75%

The same check on the placed top with the channel limit lowered to 10 um,
which exercises the region code::

    FAIL: vertical channel is 10.31 um wide, over 10 um
    FAIL: horizontal channel is 10.14 um wide, over 10 um

The IR check with ``tests/cases/ir_report_over.json`` as the partition's
report (VDD at 1.25%) and the top's early report, which has no IR check::

    ir drop: qrd_partition VDD: 1.250% (8.75 mV) against its share of 1.0%: over
    FAIL: qrd_partition VDD drops 1.250%, over its share of 1.0%
    FAIL: charoite_qrd: the report has no IR check (the run left it out)

With the same report for both levels and the rail total lowered to 2%, the sum
fails on its own (``VDD drops 2.500% over all levels, over 2.0%``).

The bus cycle check on ``tests/cases/bus_cycles_late.txt``, the test's count
lines with one late word on each path::

    2          distribution      4    4 to 5        64      4 DIFFERS
    3          results           2    2 to 3       256      4 DIFFERS
    FAIL: partition 2 distribution takes 4 to 5 cycles over 64 words, the plan has 4 and the bound 4

Every check also failed on a missing input, for example
``vt mix: build/layout/qrd_partition/final.v does not exist``.

Runs on the design
------------------

======================  ==================  ==========================  ========
Check                   Input               Figure                      Verdict
======================  ==================  ==========================  ========
SLVT, partition         final netlist       5.1% of 99,869 cells        pass
SLVT, partition         earlier final       16.2% of 100,070 cells      pass
SLVT, partition         placed netlist      11.6% of 87,111 cells       pass
SLVT, top               placed netlist      2.1% of 29,026 cells        pass
SLVT, block             both                10.9% of 377,470 cells      pass
Partition core          final DEF           69.0% of 36,460.8 um2       pass
Partition core          earlier final       68.5%                       pass
Partition core          placed DEF          66.5%                       pass
West strip              placed DEF          22.9% of 13,621.5 um2       pass
East strip              placed DEF          49.2% of 4,703.4 um2        pass
Vertical channel        placed DEF          3.6%, 10.31 um wide         pass
Horizontal channel      placed DEF          14.9%, 10.14 um wide        pass
IR drop                 none yet            no report                   fails
Bus cycles              RTL test            4 and 2 cycles, every word  pass
======================  ==================  ==========================  ========

The bus cycle check ran as ``make check-bus-cycles``::

    partition  path           plan  measured     words  bound
    0          distribution      4         4        64      4     ok
    0          results           2         2       256      4     ok
    ...
    3          results           2         2       256      4     ok
    PASS

The partition was routed twice while the checks ran, and both routings were
checked. On the later one the SLVT check left out 368,231 fill cells and 4,738
taps and found no decap cells. The SLVT share was 3.1% after synthesis and
11.6% after placement, then 16.2% after the first routing and 5.1% after the
second, so it follows how hard timing repair had to work, and only the final
netlist's figure counts. Both routings stay well under 35%.

Not run
-------

The IR check has no report to read until the whole sign-off run of each level
has run, and ``make check-targets`` fails on it until then. The top's SLVT
share and region utilization were not run on a final layout, and the block's
share on final netlists waits for the top.
