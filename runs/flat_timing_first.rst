First flat timing and clock reports
===================================

Flat timing links the routed partition netlist under the top netlist, so that
the partition is timed by its own cells rather than by its timing model, and
reads the top's SPEF and the partition's SPEF once for each instance
(``read_spef -path u_partition_K``). A net that crosses a partition pin is one
net in the timer, with the wire of both levels on it. Each mode and corner is
a session of its own with one corner's cell libraries: SS for setup, FF for
hold and TT for both. ``make flat-timing`` writes ``build/flat/MODE_CORNER.rpt``
and the table in ``build/flat/summary.txt``. ``make clock-report`` and
``make clock-slew`` read a table of every clock pin, written at SS, TT and FF
in the functional mode (``build/flat/clock_CORNER.tsv``). Each summary fails
on a miss unless ``signoff/pending`` lists its key: ``flat_setup_MODE``,
``flat_hold_MODE`` and ``flat_parasitics`` for flat timing, and
``clock_insertion``, ``clock_skew`` and ``clock_slew`` for the clock reports.
A temporary pending file with these keys turned each miss of run B into an
open item and each summary into a pass.

Inputs
------

No routed and extracted top existed when these runs were made, so each run
takes the partition layout that the flow had last routed and extracted
(``final.v`` and ``final.spef``, with its clock tree, scan chains and
fillers; run B's is a later route than run A's) and a top built under
``build/flat/`` for the purpose:

* run A: the top placed at commit 3f91c7a, with a rough clock tree of its own
  and wire estimates from global routes;
* run B: the top taken through the flow's own floorplan, placement, clock
  tree (with the trunk of ``flow/top/clock_trunk.tcl``) and global routing at
  commit 6ffa155, with wire estimates from the global routes. Its detailed
  route did not finish (the process was ended with 57,460 violations left),
  so run B has no extracted top either.

The partition figures are those of a routed layout. Every figure that involves
the top's wires is an estimate, and run B's tree is the flow's tree before
detailed routing.

Flat timing
-----------

=============  ======  ======  ==========  ==========  ============  ===========
Mode           Corner  Check   Run A WNS   Run B WNS   Run B TNS     Run B
                                                                     failing
=============  ======  ======  ==========  ==========  ============  ===========
``func``       SS      setup   -1,187.2    -49.5       -736.4        67
``func``       FF      hold    -839.5      -153.9      -279,042.7    5,778
``func``       TT      setup   -778.7      +1.2        0             0
``func``       TT      hold    -1,028.6    -186.4      -300,790.3    4,915
``scan_shift`` SS      setup   +1,211.7    +2,110.0    0             0
``scan_shift`` FF      hold    -969.0      -191.5      -281,948.6    5,814
``scan_shift`` TT      setup   +1,397.3    +2,090.7    0             0
``scan_shift`` TT      hold    -1,173.9    -222.4      -303,541.6    4,951
=============  ======  ======  ==========  ==========  ============  ===========

Figures are in ps. In run A the rough top tree clocked the top's own flops
1.6 to 1.9 ns after the clock pin, so every miss of run A comes from that tree.
Run B's failing setup endpoints at SS by region::

    failing endpoints by start and end region, scan inputs apart
      top              top              data      27
      u_partition_0    u_partition_0    data       1
      u_partition_1    u_partition_2    scan       5
      u_partition_2    top              data      31
      u_partition_3    top              data       1
      u_partition_3    u_partition_3    data       2

The worst of them (-49.5 ps) is the scan path from the lockup latch that ends
a chain in P1 (``scan_lockup_7``) to the first scan flop of P2, which the functional mode times
because only the top's ``scan_in`` ports are held. The worst functional path
(-37.2 ps) runs from P2's feedthrough register (``ft_out[94]``, carrying
P0's results) to an entry of the egress FIFO (``u_result_merge.u_fifo``),
with 1,046.9 ps from the register's output to the FIFO entry.
Of the 5,778 failing hold endpoints at FF, 4,072 are scan inputs (``SI``),
1,680 are data pins and 26 are SRAM address and data pins. The worst hold
path (-153.9 ps) is a shift path between two egress FIFO entries whose
clocks arrive 328.5 ps and 519.7 ps after the pin.

In run A no path inside a partition failed at SS. The partition's own run
of those files missed by 150 ps on its lockup latch to ``scan_out`` path,
timed against the port budget. Flat, the same latch drives the first scan
flop of the next partition, with 210.2 ps of slack.

Clock insertion and skew
------------------------

Late arrivals at SS with the constraints' derates, from the ``clk`` pin, in
run B:

================  ======  =========  =========  =========
Group             Sinks   Min (ps)   Mean (ps)  Max (ps)
================  ======  =========  =========  =========
``u_partition_0``  15,388  466.0      489.1      516.9
``u_partition_1``  15,388  465.6      488.6      516.4
``u_partition_2``  15,388  462.5      485.6      513.4
``u_partition_3``  15,388  462.5      485.5      513.3
West strip        4,791   453.0      535.0      862.4
East strip        4,968   448.1      687.7      865.9
Channels          1,927   444.6      644.1      692.5
================  ======  =========  =========  =========

The partitions meet the 650 ps cap. The strips do not, and the skew over all
73,238 sinks is 421.2 ps against 120 ps. The latest sinks are egress FIFO
entries at 865.9 ps. The flow's top tree reaches the partitions' clock roots
after 224.0 to 228.7 ps, against the plan's 200 ps, and each partition takes
another 287.8 to 289.5 ps to its latest sink, against 375 ps. In run A the
strips reached 1,868.6 ps and the skew 1,433.0 ps. ``make clock-report``
fails in both runs.

Clock-tree slew
---------------

The constraints set no slew limit on clock paths, so the slew table is
judged against 60 ps at TT, the sign-off limit on ASAP7 clock pins.

======  ======  =====================  =====================  ============
Corner  Pins    Max (ps), run A and B  At sinks, run A and B  Over 60 ps,
                                                              run A and B
======  ======  =====================  =====================  ============
SS      90,981  96.6 and 86.0          44.2 and 46.7          not judged
TT      90,981  90.3 and 74.6          37.2 and 39.2          16 and 15
FF      90,981  88.3 and 73.2          34.9 and 35.9          not judged
======  ======  =====================  =====================  ============

The pin counts are those of run B (run A had 88,849). In run B, 11 of the
15 pins over the limit are buffer inputs of the top's tree, the worst
``clkbuf_1_0_0__14032_/A`` at 74.6 ps, and 4 are one leaf buffer input of
the partition's tree (``clkbuf_leaf_4__016547_/A``, 68.7 ps) in each
instance. Every register and SRAM clock pin stays under 40 ps at TT.

Checks seen to fail
-------------------

Each check was run on a bad copy of one input of run A, next to the same run
on the good input. The scan shift setup at SS was the reference for the flat
timing summary, because it is the one session that meets in run A.

==========================  ==========================================  ===============================
Check                       Bad input                                   Result
==========================  ==========================================  ===============================
``flat-timing`` summary     100 nets taken out of the partition SPEF    400 drivers without parasitics,
                                                                        FAIL (the good SPEF: 0, PASS)
``flat-timing``             one ``BUFx4_ASAP7_75t_L`` of the partition  the session stops at the link,
                            netlist renamed to a master that no         all six reports missing, FAIL
                            library holds
``flat-timing``             no routed top in ``build/layout``           all six reports missing, FAIL
``flat-timing`` summary     negative slack, not in ``signoff/pending``  FAIL for each miss
``clock-report``            both runs' trees                            FAIL on the cap and the skew
``clock-slew``              both runs' trees                            FAIL (PASS at a 100 ps limit)
==========================  ==========================================  ===============================

Two earlier versions of the annotation count failed on good inputs. The
first counted constant nets, for which the wire estimates write nothing. The
second counted the open ``CON`` outputs of full adders, which the extraction
leaves out because their only load is the cell's own ``SN`` arc. The count now
takes a driver only where its net reaches another cell and the driver is not
constant, and the run with 100 nets taken out still fails.

Not checked
-----------

No extracted top has been timed, so every top figure above is an estimate and
no run has yet passed the clock report or the flat timing on real inputs.
All corners read the same SPEF, which suits ASAP7's single set of extraction
rules but leaves out a separate fast and slow RC. The port budgets of the
top's constraints count from the mean arrival of every register the flat
session sees, partitions included, where the top's own sign-off counts only
the top's registers. The split between the top's share and the partition's
share of the insertion delay is taken at the input of the partition's first
clock buffer, so the wire from the partition pin to that buffer counts in the
top's share. Scan inputs are timed in the functional mode as well, so the
functional figures above include shift paths.
