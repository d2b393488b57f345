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
in the functional mode (``build/flat/clock_CORNER.tsv``).

Inputs of the first run
-----------------------

The routed top did not exist yet, so the first run mixed two sources:

* the partition as the flow routed and extracted it (``final.v`` and
  ``final.spef``, written while the layout scripts of commit 47ca6ba were
  being brought in), with its clock tree, scan chains and fillers;
* the top placed at commit 3f91c7a, with a clock tree and global routes built
  roughly under ``build/flat/`` for this run alone, and wire estimates from
  the global routes written as its SPEF.

The partition figures are therefore those of a routed layout, and every figure
that involves the top's clock tree or wires is not. The rough top tree put its
own flops 1.6 to 1.9 ns behind the clock pin, which dominates every miss below.

Flat timing
-----------

=============  ======  ======  =========  ============  ========  =============
Mode           Corner  Check   WNS (ps)   TNS (ps)      Failing   Crossing WNS
=============  ======  ======  =========  ============  ========  =============
``func``       SS      setup   -1,187.2   -1,060,806.8  1,130     -1,020.6
``func``       FF      hold    -839.5     -2,674,661.3  5,593     -827.0
``func``       TT      setup   -778.7     -612,228.1    1,120     -550.4
``func``       TT      hold    -1,028.6   -3,207,464.4  5,545     -1,000.6
``scan_shift`` SS      setup   +1,211.7   0             0         +1,211.7
``scan_shift`` FF      hold    -969.0     -2,706,501.3  5,629     -827.0
``scan_shift`` TT      setup   +1,397.3   0             0         +1,397.3
``scan_shift`` TT      hold    -1,173.9   -3,245,822.3  5,581     -1,000.6
=============  ======  ======  =========  ============  ========  =============

Every failing setup endpoint at SS starts in the top, as the report's table
of regions shows::

    failing endpoints by start and end region
      top              top                 530
      top              u_partition_0       291
      top              u_partition_1       291
      u_partition_3    top                   8

The worst crossing path runs from a launch register of the distribution to
the feedthrough register of P1 (``u_distribution.launch_data[3][113]`` to
``u_partition_1/u_feedthrough.ft_out[114]``). Its launch clock arrives about
1.3 ns after the capture clock, which is the rough tree's doing, not the
wire's. No path inside a partition fails at SS in the flat run. The
partition's own run of those files missed by 150 ps on its lockup latch to
``scan_out`` path, timed against the port budget. Flat, the same latch drives
the first scan flop of the next partition, with 210.2 ps of slack.

Clock insertion and skew
------------------------

Late arrivals at SS with the constraints' derates, from the ``clk`` pin:

================  ======  =========  =========  =========
Group             Sinks   Min (ps)   Mean (ps)  Max (ps)
================  ======  =========  =========  =========
``u_partition_0``  15,388  435.6      461.8      498.6
``u_partition_1``  15,388  454.8      481.0      517.7
``u_partition_2``  15,388  447.4      473.6      510.4
``u_partition_3``  15,388  449.1      475.2      512.0
West strip        5,617   1,665.7    1,744.2    1,833.2
East strip        3,719   1,658.1    1,838.2    1,868.6
Channels          2,342   1,642.8    1,798.1    1,868.6
================  ======  =========  =========  =========

The partitions take 293 ps from their clock root to their latest sink,
against the plan's 375 ps, and the rough top tree reaches their clock roots
after 206 to 224 ps, against 200 ps. Skew over all 73,230 sinks is 1,433 ps
and the strips and channels are over the 650 ps cap, both because of the
rough top tree, so ``make clock-report`` fails on these inputs.

Clock-tree slew
---------------

The constraints set no slew limit on clock paths, so the slew table is
judged against 60 ps at TT, the sign-off limit on ASAP7 clock pins.

======  ======  ========  ================  ============
Corner  Pins    Max (ps)  At sinks (ps)     Over 60 ps
======  ======  ========  ================  ============
SS      88,849  96.6      44.2              not judged
TT      88,849  90.3      37.2              16
FF      88,849  88.3      34.9              not judged
======  ======  ========  ================  ============

Four of the 16 pins over the limit are inputs of the rough top tree. The
other 12 are three leaf buffer inputs of the partition's own tree
(``clkbuf_leaf_5__016541_/A`` at 62.9 ps, ``clkbuf_leaf_6__016529_/A`` and
``clkbuf_leaf_5__016529_/A``) in each of the four instances. Every register
and SRAM clock pin is at or under 37.2 ps at TT.

Checks seen to fail
-------------------

Each check was run on a bad copy of one input, next to the same run on the
good input. The scan shift setup at SS was the reference for the flat timing
summary, because it is the one session that meets on these inputs.

==========================  ==========================================  ===============================
Check                       Bad input                                   Result
==========================  ==========================================  ===============================
``flat-timing`` summary     100 nets taken out of the partition SPEF    400 drivers without parasitics,
                                                                        FAIL (the good SPEF: 0, PASS)
``flat-timing``             one ``BUFx4_ASAP7_75t_L`` of the partition  the session stops at the link,
                            netlist renamed to a master that no         all six reports missing, FAIL
                            library holds
``flat-timing`` summary     negative slack, not in ``signoff/pending``  FAIL for each of the six misses
``clock-report``            the rough top tree (insertion 1,869 ps)     FAIL on the cap and the skew
``clock-slew``              16 pins over 60 ps at TT                    FAIL (PASS at a 100 ps limit)
==========================  ==========================================  ===============================

Two earlier versions of the annotation count failed on good inputs. The
first counted constant nets, for which the wire estimates write nothing. The
second counted the open ``CON`` outputs of full adders, which the extraction
leaves out because their only load is the cell's own ``SN`` arc. The count now
takes a driver only where its net reaches another cell and the driver is not
constant, and the run with 100 nets taken out still fails.

Not checked
-----------

The routed and extracted top was not available, so no figure of the top's
tree, its wires or the crossing paths stands yet, and the clock report has not
passed on real inputs. All corners read the same SPEF, which is right for
ASAP7's single set of extraction rules but leaves out a separate fast and slow
RC. The port budgets of the top's constraints count from the mean arrival of
every register the flat session sees, partitions included, where the top's
own sign-off counts only the top's registers. The split between the top's
share and the partition's share of the insertion delay is taken at the input
of the partition's first clock buffer, so the wire from the partition pin to
that buffer counts in the top's share.
