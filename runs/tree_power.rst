Clock tree power
================

The tree of ``qrd_partition`` drew 6.809 mW at TT on the workload in the
sign-off run of the 1.4 base, 5.705 mW of it in the 546 cells above every
clock gate, and the top's tree drew 4.793 mW (run record *Where the power
goes*). This record looks for the part of that power which the tree's own
structure and the hold cells can give up, at the clock tree stage alone and
without spending skew, slew, insertion or setup. No RTL change is part of it.

Runs
----

Every run starts from the placed layouts of the 1.4 base, built from commit
a3d4602, copied from ``build/layout`` into the folder
``/var/cache/charoite/build/h_tree``: ``placed.odb``, ``placed.def``,
``floorplan.odb``, ``spares.tsv`` and ``scan_chains.txt`` of each level, the
flow SDC, and at the top the partition's LEF and timing views. Each option
ran the clock tree rule of ``mk/layout.mk`` in a folder of its own with three
threads, the tree option variable given on the command line::

    make BUILD=$B/NAME THREADS=3 ROUTE_THREADS=3 PLACE_THREADS=3 \
      PARTITION_TREE_OPTIONS="-max_slew 40 -distance_between_buffers 56" \
      -o $B/NAME/layout/qrd_partition/placed.def -o $B/NAME/layout/qrd_partition.flow.sdc \
      $B/NAME/layout/qrd_partition/clock_tree.odb

The baseline, with the settings of the tree, is the folder's own
``layout/qrd_partition``. Its timing reports, and those of the top's baseline,
came out byte for byte as those of the working build. Each run's folder is
named after its options (``slew40_dist56`` for the kept one, the top's with
the prefix ``top_``), and a run took about a minute at either level. The kept
setting was run once more from the new default in ``mk/layout.mk``, in
``$B/kept``, and gave the same reports as its run from the command line.

``scripts/clock_power.tcl`` reads a stage's ``clock_tree.odb`` with the
libraries of one corner and the flow's placement estimate, clock wires priced
on M5 as in the stage. It follows each clock from its port through buffers and
gates, and reports the power of every tree cell with its output net, by class
and by depth, the insertion and spread at the registers and SRAMs, the worst
slew at the tree's pins and the ``report_power`` groups. The clock toggles at
its own rate and data pins at 0.1 a cycle. The timer counts a gated clock as
the clock itself, so with ``ACTIVITY`` set each branch below a gate is also
weighed by that gate's enabled share in the activity file of the sign-off run
(``build/signoff/qrd_partition/activity/activity.tcl``). This weighed figure
is the one compared below. The script stops when the file gives no rate for a
gate that it reaches, which it did on a copy of the file without the line of
one gate::

    Error: clock_power.tcl, 80 clock power: .../activity_missing_gate.tcl gives no rate for the gated clock of u_engine.g_column[0].u_field.g_chain.u_gate.u_cell

It is run by the place-and-route tool as the flow runs its scripts
(``$(PNR) $(PNR_FLAGS)`` of ``tools/tools.mk``), once a corner::

    FLOW_DIR=flow PLATFORM_DIR=$FLOW_HOME/platforms/asap7 CORNERS=typical \
      LAYOUT=$B/layout/qrd_partition/clock_tree.odb SDC=$B/layout/qrd_partition.flow.sdc \
      ACTIVITY=build/signoff/qrd_partition/activity/activity.tcl \
      REPORT=$B/layout/qrd_partition/clock_power_typical.rpt THREADS=3 \
      $(PNR) $(PNR_FLAGS) -threads 3 scripts/clock_power.tcl

At the top, ``EXTRA_LEF`` and ``EXTRA_LIB`` name the partition's views and
``ACTIVITY`` the top's sign-off activity. The baseline reads 7.238 mW against
sign-off's 6.809 (5.924 above the gates against 5.705, 0.906 below them
against 0.889), and the top 5.107 against 4.793, so the figures here stand
about 6% above sign-off's and only their differences count. The worst slew was
also taken after a global route of each stage's database with the route
stage's layers and extraction rules, in a scratch session of the folder, since
the placement estimate and the routed tree disagree by a few ps.

Baseline of the partition
-------------------------

=====================================  ======================================
Figure                                 Baseline (``-max_slew 35``,
                                       ``-distance_between_buffers 60``)
=====================================  ======================================
Tree cells                             1,765: 546 above every gate, 252
                                       gates, 967 below them
Buffers above the gates                BUFx4f 103, BUFx6f 319, BUFx8 16,
                                       BUFx12f 103, BUFx16f 1, BUFx24 4
Buffers below the gates                BUFx4f 245, BUFx6f 211, BUFx8 31,
                                       BUFx12f 473, BUFx16f 2, BUFx24 5
Leaf buffers of the tree builder       1,125 of 1,498
Levels                                 7 buffers to 978 sinks, 8 to 9,945,
                                       9 to 4,525
Insertion at SS, 15,448 sinks          235.4 to 320.1 ps, mean 299.0 ps
Spread of the late arrivals at SS      49.0 ps
Worst tree slew at SS                  54.2 ps (52.6 ps after global route)
Setup WNS at SS, hold WNS at FF        +1.6 ps, +8.0 ps
Shift hold WNS at FF                   +16.0 ps
Hold cells                             84 in setup repair, 2,237 in hold
                                       repair and 5,356 in shift hold, 7,677
                                       in all
Tree power at TT                       7.238 mW, 5.924 above the gates
=====================================  ======================================

The hold WNS figures are the margins of the two repairs (8 and 16 ps), which
every run met, at 8.0 to 8.1 ps and 16.0 ps.

Where the tree's power goes
---------------------------

Above the gates the power sits in the last two levels. The table gives the
baseline's cells above every gate by their depth from the clock pin.

=====  =====  ==========  ======  ===========
Depth  Cells  Power (mW)  Leaves  Mean fanout
=====  =====  ==========  ======  ===========
1-5    56     0.658       0       2.9
6      61     0.308       0       1.3
7      56     0.786       0       5.6
8      143    1.481       70      10.1
9      230    2.691       230     19.0
=====  =====  ==========  ======  ===========

The 300 leaf buffers drive 5,566 pins (5,551 flops, 8 SRAMs and 7 lockup
latches), about 19 each, and draw 3.60 mW. Of that, the flops' clock pins take
about 1.6 mW (0.49 fF each at 0.7 V and 1.2 GHz), which no tree option can
touch. The leaf count is set by the slew aim at the registers. The tree
builder's leaves aim at 35 ps and drive at most 64 pins, and a sink clustering
size of 40 or 48 only lowered that cap. The 246 cells above the leaves draw
2.32 mW. The 252 gates hang on these upper cells, 57 of which feed only gates
(0.43 mW), and the 61 cells at depth 6 with a mean fanout of 1.3 join far
branches and hold the near ones back to the gated branches' latency.

The worst slew at SS does not come from the leaves. The baseline's 54.2 ps is
at the far leaf buffers of a gated branch, where a BUFx24 behind the gate of
``u_engine.g_store[0].u_store.g_step1[3].u_col`` drives nine leaf buffers
spread over 95 um, with 18.4 fF of wire. The slew repair had already taken
that driver to the largest cell, and the slew comes from the wire's
resistance. After global routing the worst is the ICGx1 of the ``u_field``
gates driving the 2.4 fF input of its gate buffer (52.6 ps). Both are set by
the wire between tree cells and by the weak gates, not by the aim at the
registers, whose largest slew was 35.9 ps.

The tree builder is not smooth in its options. Moving the wire bound from 60
to 59 um changed the power by 0.03 mW but the worst slew by 3.8 ps (3.0 ps
after global route), the late insertion by 10.5 ps and the functional hold
cells by 319. A figure of one run is therefore one draw, and a change was
judged by whether its saving held over neighbouring settings.

Options of the partition
------------------------

Every row is a run of the clock tree stage from the same placement. Power is
the weighed tree at TT, insertion the latest sink at SS, spread that of the
late arrivals, and slew the worst at the tree's pins at SS from the placement
estimate and after global route. The hold cells are those of the functional
repairs (setup, then hold) and of shift hold.

=====================================  =====  =====  ======  ======  =========  ======  ===========  =====  ==================
Options (``-max_slew``,                Above  Leaf   Tree    Above   Insertion  Spread  Slew (ps)    Setup  Hold cells
``-distance_between_buffers``, other)  gates  bufs   (mW)    (mW)    (ps)       (ps)                 (ps)
=====================================  =====  =====  ======  ======  =========  ======  ===========  =====  ==================
35, 60 (baseline)                      546    1,125  7.238   5.924   320.1      49.0    54.2, 52.6   +1.6   84+2,237, 5,356
30, 60                                 611    1,258  7.580   6.208   336.3      40.3    40.4, 51.1   +4.4   87+2,591, 5,086
40, 60                                 461    1,010  6.865   5.579   326.1      57.3    59.5, 53.7   +5.4   141+2,429, 5,457
35, 60, clustering size 40             449    1,085  6.749   5.433   353.1      61.5    60.3, 51.1   +4.8   122+2,274, 5,342
35, 60, clustering size 48             474    1,091  7.106   5.785   336.8      40.4    58.4, 47.6   +10.3  85+2,329, 5,274
35, 80                                 459    1,105  6.957   5.650   322.7      49.1    74.1, 81.9   +4.4   48+1,932, 5,339
35, 70                                 474    1,112  7.072   5.760   339.3      55.9    58.9, 52.6   +4.9   100+2,567, 5,533
35, 59                                 544    1,119  7.266   5.952   330.6      47.3    58.0, 55.6   +5.5   99+2,541, 5,377
35, 50                                 563    1,246  7.142   5.770   352.9      44.6    44.1, 47.0   +0.3   93+2,531, 5,078
35, 60, no BUFx4f                      544    1,085  7.455   6.119   342.4      52.0    53.9, 48.9   +0.9   301+2,683, 5,111
30, 80                                 452    1,260  6.969   5.595   331.9      66.1    64.4, 63.0   +2.8   186+2,374, 4,939
35, 50, clustering size 48             570    1,113  7.379   6.041   350.9      39.8    44.2, 53.3   +0.3   157+2,911, 5,297
40, 50                                 454    1,030  6.897   5.592   358.3      46.8    48.6, 56.6   +2.6   128+2,798, 5,504
40, 50, BUFx16f added                  536    968    7.130   5.820   373.1      46.5    45.5, 47.5   +1.4   103+2,735, 5,605
40, 51                                 542    1,016  6.998   5.712   372.6      47.6    43.4, 53.5   +0.3   123+2,467, 5,478
40, 54                                 520    1,059  7.059   5.751   337.3      47.5    44.2, 60.6   +2.1   57+2,441, 5,503
40, 55                                 492    1,036  6.900   5.597   338.0      45.2    52.4, 51.0   +9.1   122+2,482, 5,526
40, 56 (kept)                          490    1,058  6.857   5.562   328.2      45.2    48.3, 45.1   +8.3   77+2,533, 5,490
=====================================  =====  =====  ======  ======  =========  ======  ===========  =====  ==================

A ``-max_sink_slew`` of 44 ps gave the baseline's tree unchanged, since its
aim of four fifths is the 35 ps that ``-max_slew`` already sets.

The options fall into three groups. A sharper aim at the registers (30 ps) cut
the spread to 40.3 ps and the worst slew to 40.4 ps, but added 133 leaf
buffers and 0.34 mW. Longer wires between tree cells (70 and 80 um) saved 0.17
to 0.28 mW and took the worst slew to 58.9 and 74.1 ps, and larger sink
clusters saved up to 0.49 mW but added a level and 17 to 33 ps of insertion. A
register aim of 40 ps took the leaf buffers from 1,125 to between 1,010 and
1,059 and saved 0.18 to 0.38 mW in each of its six runs with the tree's buffer
list. With the 60 um bound it left one gated branch at 59.5 ps, and with a
bound of 50 or 51 um the added repeaters cost 38 to 53 ps of insertion.

Kept
----

``PARTITION_TREE_OPTIONS`` becomes ``-max_slew 40 -distance_between_buffers
56``. Against the baseline the tree draws 6.857 mW instead of 7.238 (-0.381
mW, -5.3%), 5.562 instead of 5.924 above the gates, with 490 cells above the
gates instead of 546. Every limit moved the right way or stayed within its
share:

==============================  ============  =========================
Figure (SS unless named)        Baseline      Kept
==============================  ============  =========================
Worst tree slew                 54.2 ps       48.3 ps
After global route              52.6 ps       45.1 ps
Largest slew at a register      35.9 ps       40.2 ps (tree builder)
Spread of the late arrivals     49.0 ps       45.2 ps
After global route              64.2 ps       44.9 ps
Latest sink                     320.1 ps      328.2 ps
Mean sink                       299.0 ps      306.4 ps
Setup WNS                       +1.6 ps       +8.3 ps
Hold cells (hold* names)        7,677         8,100
Tree power at TT, weighed       7.238 mW      6.857 mW
==============================  ============  =========================

At sign-off's scale (6.809/7.238) the saving is about 0.36 mW a partition,
1.43 mW over the four copies, which takes the partition from 6.81 to about
6.45 mW. That is short of the 6.0 mW goal, so the rest has to come from the
clock gates added in the RTL. The registers now see up to 40 ps instead of 36
ps, well inside the 60 ps limit, and the worst slew stays on the long nets of
the gated branches. The 423 more hold cells cost about 0.02 mW, at the 42 nW a
cell of the hold padding (0.359 mW for 8,583 cells in the run record *Where
the power goes*). The latest sink is 8.1 ps later and the mean 7.4 ps, so the
top must add that much to the chains that match its own flops to the
partitions (section Top), which leaves about 31 ps to the 650 ps limit from
the 611 ps of the release 1.3 top. Of the neighbouring bounds, 55 um gave the
same saving with 52.4 ps of worst slew, and 54 um gave 0.18 mW with one gated
branch at 60.6 ps after global route. The kept tree's slew is thus one draw,
and sign-off's clock slew check has to see it again on the placement of the
new RTL.

Hold cells and the scan order
-----------------------------

Each scan link was traced from a scan input back through its buffers to the
flop before it, in the stage's final database.

=====================  ======  =============  ================
Link                   Links   Padded links   Hold cells
=====================  ======  =============  ================
Same leaf clock net    14,013  4,320          4,320
Other leaf clock net   1,351   1,141          1,448
Scan input ports       8       8              12
=====================  ======  =============  ================

Of the 7,677 hold cells, 5,780 pad scan links. Almost a third of the links
within one leaf net need a cell, because the shift hold margin of 16 ps and
the 8 ps of hold uncertainty leave no room for a short scan wire between two
flops on the same leaf. The order cannot change those. The reorder leaves
1,351 crossings for 1,125 leaf buffers, close to one for each leaf net that a
chain passes, and 84% of the crossings need a cell. Taking the leaf groups of
a run in falling order of their clock arrival at FF, instead of by position,
would make each crossing run from a later leaf to an earlier one and could
spare at most those 1,448 cells, a quarter of the shift padding and about 0.04
mW a partition at 27 nW a shift hold cell (0.161 mW for 5,906 cells). The
order was left as it is, because it would lengthen the scan wiring and touch
every chain, and its gain is smaller than the scatter of the tree from one run
to the next.
The kept tree has 4,533 cells on same-net links and 1,378 on crossings.

Top
---

The top's tree is bound by its insertion. Its latest flop is at 617.5 ps at SS
against the flat limit of 650, because its own flops must wait for the
partitions' inner trees. The 102 cells at depths 1 to 13 above its gates have
a mean fanout of 1.0 to 2.0, chains that hold the top's branches back to that
latency. All three options made the tree deeper and saved little or nothing:

=======================================  ===========  ==========  ===========  ===========  ===========
Options                                  Tree (mW)    Above (mW)  Latest (ps)  Slew (ps)    Setup (ps)
=======================================  ===========  ==========  ===========  ===========  ===========
Defaults (aim 32.6 ps)                   5.107        3.914       617.5        55.6         -23.7
``-max_slew 35``                         5.181        4.021       691.4        63.9         0.0
``-max_slew 40``                         5.028        3.812       656.8        71.1         -17.2
``-max_slew 40``, 60 um                  5.361        4.126       771.5        55.8         -19.7
=======================================  ===========  ==========  ===========  ===========  ===========

The top's setup WNS at this stage is on the crossing from ``reg_clk`` to
``clk``, at -23.7 ps in the working build as well. ``TOP_TREE_OPTIONS`` stays
empty. A shorter partition tree would shorten those chains and save power at
the top, and a longer one costs it there.

Not checked
-----------

No option was routed, extracted or signed off. The figures are those of the
clock tree stage with the placement estimate and a global route estimate,
and the power is scaled to sign-off's, not measured by it. The partition's
views were not rebuilt, so the top was run against the views of the baseline
partition and the 7.4 ps later mean insertion of the kept tree was not seen
there. The non-default rules of the tree nets (``-apply_ndr``) lower their
coupling only in extraction, which the stage does not see, and were not
tried. Resizing the clock gates, which would lift the worst slew off the
``u_field`` gates, was not tried, since the benches have no model of the
larger gates. Useful skew, a larger skew limit and the hold margins were left
alone, because each spends a limit that this work had to keep.

After routing
-------------

The kept options were routed with the gates of release 1.4 (layouts of
commit 7405ab4, built in ``/var/cache/charoite/build/m3``). ``make
clock-slew`` then read a partition leaf buffer at 69.9 ps at SS against the
60 ps limit::

    SS         93718    69.9      52.5  60           6  u_partition_0/clkbuf_leaf_8__016597_/A

The leaf net runs from a BUFx6f under one of the new engine stage gates to
three leaf buffers. The same RTL with the old options (layouts of commit
9c4d24a, ``/var/cache/charoite/build/m2``) kept every partition pin under
the limit, so the options went back to ``-max_slew 35
-distance_between_buffers 60`` in commit 59b769b. The clock power targets
were met without the change (run record *Power measures of release 1.4*).
