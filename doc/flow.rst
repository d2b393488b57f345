Layout flow
===========

Both levels of the block, ``qrd_partition`` and ``charoite_qrd``, are laid out
by the same sequence of router sessions, from the synthesized netlist to GDS.
Each stage reads the database of the stage before it from the level's layout
folder (``build/layout/LEVEL``) and writes its own, so that a stage can be
run again alone. The rules are in ``mk/layout.mk`` and ``mk/layout_eco.mk``,
and the scripts in ``flow/``. The partition is laid out first. The top is
placed against the routed partition's abstract and timing views, and is
finished by a hold ECO and its own Vt recovery in a folder of its own
(``charoite_qrd_eco``), which is the layout that sign-off and the checks
read.

Stages
------

============================  ===============================================  ==================================
Stage                         Scripts                                          Writes
============================  ===============================================  ==================================
Floorplan                     ``flow/LEVEL/floorplan.tcl``, with the level's   ``floorplan.odb``, ``floorplan.def``
                              ``power_grid.tcl`` and ``pins.tcl`` and
                              ``flow/common/scan_swap.tcl``
Spare plan                    ``scripts/spare_plan.py``                        ``spares.tsv``
Placement                     ``flow/common/place.tcl``                        ``placed.odb``, ``placed.def``,
                                                                               ``placed_timing.rpt``
Clock tree                    ``flow/common/clock_tree.tcl``                   ``clock_tree.odb``
Shift hold                    ``flow/common/shift_hold.tcl``                   ``clock_tree.odb``
Routing                       ``flow/common/route.tcl``                        ``routed.odb``, ``routed.def``,
                                                                               ``routed.v``, ``routed.spef``
Vt recovery (partition)       ``flow/common/vt_recovery.tcl``                  ``final.odb``, ``final.def``,
                                                                               ``final.v``, ``final.spef``
GDS                           ``scripts/gds.py``                               ``final.gds``
Partition views               ``flow/partition/views.tcl``,                    ``qrd_partition_CORNER.lib``,
                              ``flow/partition/abstract.tcl``                  ``qrd_partition.lef``
Partition clock mean          ``flow/partition/clock_mean.tcl``                ``clock_mean_fast.txt``
Routed clock slew (top)       ``flow/top/routed_clock_slew.tcl``               ``clock_repaired.*``
Hold ECO (top)                ``flow/top/eco_hold.tcl``,                       ``charoite_qrd_eco/routed.*``
                              ``flow/top/eco_shift_hold.tcl``
Vt recovery (top)             ``flow/common/vt_recovery.tcl``                  ``charoite_qrd_eco/final.*``
============================  ===============================================  ==================================

The floorplan fixes the outline from ``flow/common/outline.tcl``, places the
SRAMs and, at the top, the partitions, builds the power grid, places the pins
and swaps every flop for its scan twin. The spare plan lays the spare groups
on a lattice over the floorplan. Placement places the cells timing-driven,
stitches the scan chains by location, buffers the ports, adds the spare
groups and locks them. The clock tree stage builds the trees, repairs the
clock slew, balances the gated branches and reorders the scan chains, and the
shift hold stage repairs hold in the scan shift mode on the same database.
Routing repairs setup and hold on the global routes, routes in detail,
repairs again on the extracted wires, fills and runs the router's own wiring
and rule checks. The Vt recovery raises the threshold voltage of cells with
setup slack to spare (section Vt recovery). The partition's views are
written one corner a session from the final layout. After routing, the top's
clock nets that read over ``TOP_CLOCK_SLEW_ROUTED_AIM`` at SS on the
extracted wires get a larger driver or, behind a driver of the largest size,
a buffer halfway to each such load. The top's hold ECO then repairs the hold
of the routed top against the mean clock arrival of the whole block, the partitions' registers included, and then the shift hold,
and the top's Vt recovery follows it. The ECO comes first because the swap
slows some drivers of nets into and over the partitions, which the ECO's
repair then buffered past setup (-149.2 ps at SS in a first trial).

The routed layouts are checked in both modes by ``flow/common/final_checks.tcl``
(``make check-route``): the top after its hold ECO and Vt recovery, and the
partition after its Vt recovery.

Settings
--------

===============================  =========  ==============================================
Setting                          Value      Used by
===============================  =========  ==============================================
``SETUP_MARGIN``                 8 ps       clock tree, routing
``VT_SETUP_MARGIN``              16 ps      Vt recovery
``PARTITION_HOLD_MARGIN``        8 ps       partition clock tree, routing, Vt recovery
``TOP_HOLD_MARGIN``              12 ps      top clock tree, routing, Vt recovery, hold ECO
``PARTITION_SHIFT_HOLD_MARGIN``  16 ps      partition shift hold
``TOP_CLOCK_SLEW_ROUTED_AIM``    55 ps      top routed clock slew
``CORNERS``                      slow fast  clock tree and every later stage
``VT_SLOWDOWN``                  0.30       Vt recovery
``VT_PATH_DELAY``                790 ps     Vt recovery
``VT_SHARE_L``                   0.5        Vt recovery
``VT_SHARE_SL``                  0.25       Vt recovery
``VT_ROUNDS``                    2          Vt recovery
===============================  =========  ==============================================

With two corners loaded, the first times setup and the last hold.

The margins are derived beside their settings in ``mk/layout.mk``: the setup
margin from the 6.7 ps by which sign-off read the routed partition's setup
below the flow, and the hold margins from the largest difference between the
flow's and sign-off's hold at FF near a miss (``make hold-correlation``).

Libraries
---------

Every stage reads the ASAP7 cells of ``flow/common/libraries.tcl``, in the L
and SL flavours, at each corner that ``CORNERS`` names. The R (RVT) cells are
loaded only when ``VT_TAGS`` names them, which the rules do for the Vt
recovery and every stage that reads its layouts (``FINAL_VT`` in
``mk/layout.mk``). No stage before the Vt recovery can therefore choose an R
cell, and its results do not depend on them: the partition routed with these
scripts gave the same ``routed.def`` as the ``final.def`` of the 1.4 base
(SHA-256 0f5a5202...72f2). Where the R cells are loaded they are also set
``dont_use``, so that repair in a later stage keeps off them. The GDS merge
takes the R cells' GDS with the others.

Vt recovery
-----------

The stage reads ``routed.odb`` and ``routed.spef``, the latter once for each
corner, with the flow's constraints, derates and propagated clocks. It swaps
L cells to R and SL cells to L where the worst setup slack at SS through the
cell exceeds a threshold. The twins share the footprint and the pin shapes,
which the stage compares before each swap, so the master is changed in place
and no wire moves. Clock tree cells (any cell that drives a clock net), clock
gates, latches, tie cells, spare cells (``spare_*``), cells marked
``dont_touch``, fill and taps keep their flavour. Scan flops are swapped like
other cells.

Threshold
~~~~~~~~~

Swapping a stage from L to R slows it by about a third at SS. On the
partition's slowest input path, four stages went from 22.2, 39.8, 49.0 and
25.0 ps to 28.0, 52.2, 67.6 and 33.2 ps. A path loses the sum over its
swapped stages. A trial that swapped every cell with slack above the margin
at once (92,796 cells of the partition) measured that loss on each cell's
worst path:

===================  ==========  ==========
Slack before (ps)    Cells (L)   Mean loss
===================  ==========  ==========
25 to 50             7,397       230.0 ps
100 to 125           5,443       218.6 ps
200 to 225           2,159       184.2 ps
400 to 425           1,193       122.1 ps
675 to 700           6,286       40.1 ps
===================  ==========  ==========

The loss is about 0.30 of the path's data delay, which is 790 ps less the slack
before (``VT_SLOWDOWN`` and ``VT_PATH_DELAY``). Where only a share of the
path's delay lies in swapped cells, the loss is that share of it. A cell is
therefore swapped when its slack s meets

    s > (m + k D) / (1 + k),   k = 0.30 x share,

with m the stage's setup margin and D = 790 ps. L cells take a share of one
half and SL cells a quarter. An SL cell leaks about ten times its L twin, so
an SL to L swap is worth a lower threshold and more rounds of put back. The
trials below were made with m = 8 ps, the routing's margin, where the
thresholds are 110.0 ps for L and 62.6 ps for SL, and 188.5 ps with the whole
path swapped (share 1), which missed no setup path. The partition gave:

====================  ========  ========  ======  ===================
Thresholds L, SL      Swapped   Put back  Rounds  Logic leakage at SS
====================  ========  ========  ======  ===================
188.5, 188.5 ps       35,383    11        2       1.232 to 0.910 mW
110.0, 110.0 ps       46,271    685       4       1.232 to 0.833 mW
110.0, 62.6 ps        50,137    938       5       1.232 to 0.719 mW
62.6, 62.6 ps         70,230    10,669    16      1.232 to 0.688 mW
====================  ========  ========  ======  ===================

The third row is the setting. It puts back under 2% of its swaps for 94% of
the saving of the lowest thresholds, which put back 15% in three times the
rounds. The rounds count the last, which finds nothing to put back.

The stage keeps a setup margin of 16 ps (``VT_SETUP_MARGIN``), twice the
routing's. It brings many paths down to its margin, and on the layouts of
commit 7405ab4, made with 8 ps, sign-off read one partition path at -4.9 ps
at SS where the flow read +8.0 ps. With 16 ps the thresholds are 117.0 ps for
L and 70.0 ps for SL.

Put back
~~~~~~~~

After the swaps both corners are timed again on the same parasitics. Each
setup path under the margin at SS gives back swapped cells, those with the
most delay for the least leakage first, until the gain estimated from their
delays covers its shortfall and 0.5 ps. A hold endpoint under the hold margin
at FF and below its slack before the stage gives back its capture flop, since
a slower data path only adds hold. A pin over its slew or capacitance limit
gives back the swapped cell that drives it, since an R cell drives more
weakly. After ``VT_ROUNDS`` such rounds, a path that still misses gives back
every swapped cell on it. The rounds end when no path misses. The stage fails if the setup WNS at SS or the hold WNS at FF
ends below both its figure before the stage and the margin, or if the SLVT
share rises.

The stage then fills again with the L, R and SL fillers, since each gap takes
the flavour of the cells beside it, and runs the router's wiring and rule
checks (``final_drc.rpt``). The routed SPEF is copied to ``final.spef``,
since no wire changed. ``vt_recovery.rpt`` gives the thresholds, the cells
swapped each way and put back, the rounds, the logic leakage at SS from
``report_power`` at the slow corner (SRAMs, and at the top the partitions,
apart), the setup and hold WNS and TNS, and the SLVT share, before and after.

Results
~~~~~~~

On the routed layouts of the 1.4 base, at an 8 ps margin and with the top's
recovery ahead of its hold ECO, the stage gave:

==========================  ==================  ==================
Figure                      ``qrd_partition``   ``charoite_qrd``
==========================  ==================  ==================
Swapped                     50,137              35,822
Put back, rounds            938, 5              438, 4
Kept L to R                 44,664              33,983
Kept SL to L                4,535               1,401
Logic leakage at SS         1.232 to 0.719 mW   0.663 to 0.191 mW
Setup WNS at SS             11.2 to 8.1 ps      0.0 to 0.0 ps
Hold WNS at FF              9.9 to 9.8 ps       12.0 to 14.3 ps
SLVT share                  11.6 to 6.9%        4.2 to 0.7%
==========================  ==================  ==================

On the layouts of release 1.4 (commit 0365493), at the 16 ps margin and with
the top's recovery after its hold ECO, it gave:

==========================  ==================  ==================
Figure                      ``qrd_partition``   ``charoite_qrd``
==========================  ==================  ==================
Swapped                     53,028              35,929
Put back, rounds            1,189, 5            274, 4
Kept L to R                 44,747              34,854
Kept SL to L                7,092               801
Logic leakage at SS         1.459 to 0.845 mW   0.546 to 0.155 mW
Setup WNS at SS             15.5 to 15.6 ps     0.0 to 0.0 ps
Hold WNS at FF              10.8 to 10.7 ps     14.2 to 14.8 ps
SLVT share                  16.5 to 9.4%        2.2 to 0.2%
==========================  ==================  ==================

The leakage in ``vt_recovery.rpt`` is that of ``report_power`` with its
default state probabilities, and ``make power-report`` gives it with the
workload's (run record *Power measures of release 1.4*). The top's setup WNS
of 0.0 ps comes from the scan lockup latches, which borrow.
