Charoite-QRD integration
========================

``charoite_qrd`` is delivered as a hard block for the modem SoC, which places
two instances of it. Each instance is a closed layout with its own clock
trees, reset synchronizers, supply grid on M7 to M9 and eight scan chains, and
the SoC connects to it only at its pins. Ports, registers and transfer rules
are given in *Charoite-QRD interface*, and the arithmetic in *Charoite-QRD
specification*.

The views are written by ``make handoff RELEASE=1.3`` into
``build/release_1.3/build/handoff/`` from the routed layouts of both levels,
since the working tree holds the base of release 1.4, which is not released.
They are the views of release 1.3, written from
the partition of release 1.2 and the top of release 1.3, the metal-only ECO
on the routed top of 1.2. Figures that section Release 1.3 reads from the
views come from the hand-off run of release 1.3 (run record *Metal-only ECO
of release 1.3*); the other figures read from the views come from the
hand-off run of release 1.2 on the layouts of commit 6b8752d (run record
*Fourth hand-off views*), and the clock report was run on the same layouts
(the partition, and the top after its hold ECO). Figures of the sign-off run come from the final
layouts of release 1.0 at commit a04528a and were not measured again for the
later releases, except where a section says otherwise. Lengths are in um from
the lower left corner of the block in R0, and times in ps.

Release 1.4
-----------

Release 1.4 has the ports, the registers and the ID (0x5152_0504) of the
1.4 base, and new base layers at both levels with the power measures of
*Charoite-QRD specification*, section Power management. Software sees one
change: once CONTROL.ingress_enable is 0, the unpacker holds no beat and the
other channel-buffer bank has drained, the filling bank closes, so every tone
accepted before the write of 0 leaves without further input, the last quad
padded (*Charoite-QRD interface*, rules marked (1.4)). Software that disables
ingress and then waits for TONES_OUT to reach TONES_IN no longer waits
forever. Every hand-off view of both levels is new: GDS, LEF, netlists, SPEF
and Liberty at SS, TT and FF, and the two constraint files. The GDS now holds
cells of the kit's R library, which the Vt recovery placed in both levels,
beside the L and SL cells. In the constraint files the port budgets count
from the register nearest the mean ``clk`` arrival, 543.4 ps at SS, now
``u_partition_0/u_result_store.g_column[3].u_queue.g_entry[1].value[82]``,
and the mean ``reg_clk`` arrival is 578.0 ps at SS. ``make handoff`` wrote
the views from the layouts of commit 5f1e95b and read them back against the
routed top: no port's timing differs by more than 5.0 ps at any corner, the
asynchronous reset inputs apart, and no row is listed as open. The spare maps
carry the spare cells of both levels as placed.

Release 1.3
-----------

Release 1.3 is a metal-only change of the routed top of release 1.2. It
changes the register interface (*Charoite-QRD interface*, rules marked
(1.3)) with spare cells and the revision cell of the top, and leaves the
partition and every base layer of the top as released in 1.2: the same cells
in the same places, fill included. The SoC changes only what this section
lists.

Software sees three changes. ID reads 0x5152_0404, with the version field at
0x04 (0x5152_0304 in release 1.2). STATUS[2] is the new sticky flag
align_drop, written 1 to clear like bits 0 and 1, set by a beat dropped while
the unpacker waits for alignment after a core reset. DROPPED_BEATS counts only
the beats dropped once the unpacker is aligned, so a source that starts before
``ingress_start`` sets STATUS.align_drop and leaves the counter at 0, where
release 1.2 counted those beats. Software that checks the ID must accept the
new value. The ports, the transfer rules and the reset rules are those of
release 1.2.

The change moves wires on the masks M1 to M7 and V1 to V6. The masks V7, M8,
V8, M9, V9 and Pad are unchanged, and so are the supply grid (the special nets
of the final DEF) and every layer below M1. Of the top's 41,099 nets,
48 were routed again; every other wire is unchanged (run record *Metal-only
ECO of release 1.3*). The partition's GDS, abstract, netlist, SPEF and Liberty
are those of release 1.2. The top's abstract holds the same 890 pins, with
the same shapes and supply pins, and the same obstructions as in release 1.2;
only the order of the pins in the file differs, because the 1.3 database was
read back from its DEF. The outline and the pin order on each edge are
unchanged.

The SoC must replace the top's GDS, netlist, SPEF and Liberty files and the
two constraint files. The constraint files differ from those of release 1.2
only in the comment that gives the mean ``reg_clk`` arrival, 586.0 ps at SS
(584.4 ps in 1.2), and in the ``clk`` reference register, now
``u_partition_3/u_engine.u_reflector.g_engine[0].u_vector.high_im_1[0][1]``,
whose arrival equals the unchanged mean of 518.0 ps. The Liberty views hold
the same 888 pins. ``reg_wdata[2]``, which no logic read in 1.2, now has
setup and hold tables against ``reg_clk`` and a pin capacitance 5.35 fF
higher at SS. Every other table moved by at most 9.1 ps at SS and 4.7 ps at
FF (the setup and hold of ``ingress_data[109]``), except the clock to output
of ``reg_rdata[13]``, which rose by up to 29.6 ps at SS and 13.2 ps at FF,
because its register's output wire now also runs to the new ``held_data[2]``
flop, the next flop of its scan chain. The views agree with the routed 1.3
top within 2.1 ps at every corner, as in release 1.2.

The two new flops joined the two scan chains that had 1,465 top flops, so
every top segment now holds 1,466. Chains 0 and 4 are one flop longer, 9,150
flops in all, and each gains one inversion, so ``scan_out[0]`` and
``scan_out[4]`` invert against release 1.2. Test patterns must be generated
again from the netlist of release 1.3.

The spare map of the top, ``charoite_qrd.spares.csv``, gains the column
``state``. It reads ``free`` for a spare that is still on its tie net and
``used: USE`` for the 19 spares of the change, with USE the name that the
change list gives it (``status_two`` for the flop that holds STATUS[2], for
example). A used spare's ``tie_net`` column still names its group's net,
although none of its pins is on that net now, and its ``clock_net`` column is
empty. The partition's map is unchanged, with every spare ``free``. The reach
of the spares that remain is a figure of the map, not a rule: the nearest
free spare of a kind can now be farther than 30 um from the cells around the
register block (``make check-spares``, run record *Metal-only ECO of release
1.3*).

Release 1.2
-----------

Release 1.2 is a new base layer at both levels. It has the function of
release 1.1, laid out again from the RTL, with groups of spare cells at both
levels (*Floorplan*, section Spare cells) and the version field of ID taken
from a revision cell of tie cells (*Charoite-QRD interface*, section Revision
field). The outline, floorplan, pins, supply grid, macro placement and clock
structure are those of release 1.1. The SoC changes only what this section
lists.

The ID register reads 0x5152_0304, with the version field at 0x03
(0x5152_0204 in release 1.1). Software that checks the ID must accept the new
value. The ports and the transfer rules are those of release 1.1.

The GDS, both netlists, the Liberty files and the SPEF files of both levels
must be replaced, and so must the two constraint files. The abstract was
written for the routed tops of both releases by the same hand-off rule, and
the two files are equal byte for byte, so the pins, their shapes, the
obstructions and the supply pins are unchanged. The partition's abstract is
also unchanged, and the supply grids of both levels are those of release 1.1,
equal line for line in the special nets of the final DEFs. The hand-off gains
two spare maps (below).

The constraint files differ from those of release 1.1 only in the two
reference registers of the port budgets and in the comments that give their
mean arrivals, because both clock trees were built again. The ``clk`` budgets
count from ``u_partition_3/u_engine.g_store[0].u_store.g_step[0].u_sigma.g_chain.stage[2][16]``
and the ``reg_clk`` budgets from ``u_register_front_end.reg_rdata[16]``. The
mean arrivals at SS are 518.0 ps and 584.4 ps (488.0 ps and 540.6 ps in
release 1.1).

The Liberty views hold the same 888 pins and 5,632 tables as in release 1.1.
Every table changed, and 5,628 of them have other index points, which follow
the slews and loads of the new layout. The changes below are read at the
index points of release 1.2, with the tables of release 1.1 interpolated
within their own range (ps, run record *Fourth hand-off views*).

======================================  ==============  ==============  ==============
Figure                                  SS              TT              FF
======================================  ==============  ==============  ==============
``clk`` minimum period                  820.7 to 801.9  592.5 to 605.4  473.5 to 502.3
``reg_clk`` minimum period              659.9 to 612.2  454.6 to 431.6  344.5 to 331.7
Largest change of a clock-to-output     +258.1          +162.8          +107.9
Largest change at ``scan_out``          +215.7          +150.4          +114.0
Largest change of a setup or hold       -107.1          -74.7           -53.4
Largest change of a ``clk`` tree arc    +56.3           +44.0           +33.0
Largest change of a ``reg_clk`` tree    +57.6           +39.1           +29.0
Largest change of a pin capacitance     -12.30 fF       -12.28 fF       -12.26 fF
======================================  ==============  ==============  ==============

The clock-to-output row covers the functional outputs. Its largest change is
the late rise of ``egress_data[232]``, which is 109 to 258 ps slower at SS
over its table and most at the largest load, since its port buffer is now a
``BUFx2_ASAP7_75t_L`` in place of a ``BUFx6f_ASAP7_75t_SL``. ``scan_out[0]``
is 213.5 to 215.7 ps slower at every point of its late SS tables. The largest
setup or hold change is the setup of ``ingress_data[255]`` at SS and TT and
that of ``ingress_data[216]`` at FF. Of the 888 pin capacitances 864 moved at
SS, 114 of them by more than 1 fF. ``ingress_data[42]`` fell from 13.50 fF to
1.21 fF at SS, and ``ingress_exponent[4]`` rose most, by 8.46 fF. The cell
area of the views rose from 112,957.8 um2 to 114,539.3 um2. The minimum
periods stay below the 833 ps and 3,333 ps clocks at every corner, and like
every minimum period of the views they are estimates at SS and FF (section
Views).

Port timing, read on the routed tops at the constraints' loads,
moved by up to 67.6 ps at an input (the hold of ``reg_req`` at SS) and
111.9 ps at an output (the late clock to output of ``egress_first`` at
SS). The clock reaches most port registers 18 to 66 ps later than in
release 1.1 (section Clocks), so every clock to output but the late one of
``egress_last`` at FF rose, and the setup figures moved both ways. The SoC
must therefore time the block again with the views of release 1.2. Counted
from the new mean arrivals, with the specification's 25 ps uncertainty, the
least setup margin of a port at SS is 46.3 ps at ``egress_valid``, which had
112.6 ps in release 1.1, when ``egress_ready`` had the least (68.8 ps). The
views agree with the routed top within 2.1 ps at every corner.

The scan chains were stitched and reordered again. The partition segments
keep 1,921 or 1,922 flops and the top segments 1,465 or 1,466, so a chain
holds 9,149 to 9,154 flops and the block 73,214 scan flops, as in release 1.1
(``build/layout/*/scan_chains.txt``). The spare flops are in no chain. The
netlists are new, so test patterns must be generated again from the netlists
of release 1.2.

Spare cells and metal-only fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare cells let a later fix be made in the metal layers alone. The
hand-off lists them in two spare maps, ``qrd_partition.spares.csv`` (60
groups, 1,080 cells) and ``charoite_qrd.spares.csv`` (49 groups, 882 cells),
one line a cell.

===============  ==============================================================
Column           Content
===============  ==============================================================
``instance``     instance name, ``spare_gNNN_KIND_N`` or ``spare_gNNN_tie``
``cell``         library cell
``kind``         kind of the cell (*Floorplan*, section Spare cells), or
                 ``tie``
``x_um``         x of the cell's placement point (lower left corner), um, in
                 the level's own frame
``y_um``         y of the placement point, um
``orientation``  DEF orientation
``group``        group name, ``gNNN``
``tie_net``      the group's tie net
``clock_net``    the net on ``CLK`` of a flop, empty for other cells
``state``        ``free``, or ``used: USE`` for a spare that a change put to
                 use (since release 1.3)
===============  ==============================================================

A group is 18 cells packed side by side over three adjacent rows, two
``BUFx4f`` buffers, one cell of each of the 15 other kinds and a ``TIELOx1``
tie cell. The tie cell drives the group's net ``spare_gNNN_tie_net``, which
holds every input of the group low, the ``D``, ``SI`` and ``SE`` of its flop
included, and reaches nothing else. No spare output is connected. The flop's
``CLK`` is on a leaf net of the level's ``clk`` tree, the one that the map
names, so the flop needs no new clock wire.

Every placed logic cell of a level has a spare of every kind of the same
level within 30 um, measured as a Manhattan distance between cell centres. On
the layouts of commit 6b8752d the farthest kind lies 25.87 um away in the
partition and 28.62 um at the top. A fix therefore takes the spares of its
own level, near the cells that it changes, from that level's map. It moves
each input that it uses from the tie net to its logic and connects the output,
and the spares that it leaves stay on their tie net. A flop that the fix uses
joins a scan chain only if the fix also splices it in (*Floorplan*, section
Spare flops). The version field is set on its own tie cells, not on spares.

The partition is one layout, placed four times, so each of its spares stands
in every instance. A fix inside the partition is made once, in the one
partition layout, and appears in all four instances, each of which gives up
its own copy of the spares used. A change that only one instance needs can
therefore not be made in the partition. The map gives the partition's frame.
In P0 and P2, which stand in R0, a point (x, y) of the partition lies at
(x0 + x, y0 + y), and in P1 and P3, which stand in MX, at
(x0 + x, y0 + 147.96 - y), with the partition origins of *Floorplan*.

Release 1.1
-----------

Release 1.1 changes the burst rule at the ingress and the ID value. It is
made by a functional ECO that adds one flop to the top, and the partitions,
floorplan, pins, supply grid and clock trees are those of release 1.0. The SoC
changes only what this section lists.

The ID register reads 0x5152_0204, with the version field at 0x02 (0x5152_0104
in release 1.0). Software that checks the ID must accept the new value.

A source may leave ``ingress_start`` low on the first tone after a kept tone
with ``ingress_last``. That tone opens a new burst and its quad carries
``egress_first``, which release 1.0 left off. The source must still drive
``ingress_start`` on the first burst after every core reset, because the
unpacker aligns only on it, and on a burst that follows one not ended by
``ingress_last`` (*Charoite-QRD interface*, section Ingress). A source that
marks every burst works with both releases.

The Liberty files, the GDS, the top's netlist and the top's SPEF must be
replaced. The abstract and the partition's netlist and SPEF are the files of
release 1.0, equal byte for byte, so the pins, their shapes, the obstructions
and the supply pins are unchanged. The constraint files differ only in the
``clk`` reference register of the port budgets (below). The top's netlist
gains the new flop and 120 other cells and loses 8.

The Liberty views change as follows from release 1.0 to release 1.1 (ps, run
record *Third hand-off views*).

======================================  ==============  ==============  ==============
Figure                                  SS              TT              FF
======================================  ==============  ==============  ==============
``clk`` minimum period                  768.3 to 820.7  579.0 to 592.5  473.5, same
``reg_clk`` minimum period              657.6 to 659.9  453.1 to 454.6  343.5 to 344.5
Largest change of a clock-to-output     +2.0            +1.3            +1.0
Largest change of a setup or hold       -1.0            -0.7            -0.5
Largest change of a ``reg_clk`` tree    +0.5            +0.4            +0.3
======================================  ==============  ==============  ==============

The ``clk`` tree arcs differ by 0.01 ps at most, and the arcs of
``egress_data``, ``egress_first``, ``egress_last``, ``egress_lane_valid`` and
``egress_ready`` are unchanged. No pin capacitance moves by more than 0.2 fF.
The setup arcs of the reset pins, which do not apply, move by 1.5 ps at most.
Port timing on the routed top moves by 2.0 ps at most, and the views agree
with it within 1.3 ps at every corner, as in release 1.0.

The minimum period at SS rises because the input path of the new flop, from
the channel buffer's bank counter to the exponent store, is now the register
path of the top with the least slack. It keeps 12.3 ps of setup slack at the
833 ps period, on the flat layout too, where the least slack of release 1.0
was 19.2 ps inside a partition. Like every minimum period of the views, the
figure is an estimate at SS (section Views).

The constraints and clocks are unchanged, but for the ``clk`` reference
register of the port budgets, which the top of release 1.1 names anew
(``u_partition_0/u_result_store.g_tag[84].value[0]``); it arrives within
0.03 ps of the register that release 1.0 named. The supply
pins, grid and voltages are those of release 1.0, and the drop and power
figures of section Supply were not measured again for release 1.1.

The new flop is stitched into chain 3 at the top, ahead of
``u_exponent_store.read_tone[0]``. Chain 3 is one flop longer, so a bit takes
one more shift through it and leaves ``scan_out[3]`` inverted against release
1.0, and the block holds 73,214 scan flops. Test patterns must be generated
again from the netlist of release 1.1.

Outline and placement
---------------------

==========================  =====================================================
Item                        Value
==========================  =====================================================
Outline                     619.92 x 309.96 um (192,150 um2), origin at (0, 0)
Core                        inset 1.998 um at the west and east edges and
                            1.890 um at the south and north edges
Orientations                R0 and MX (``SYMMETRY X`` in the abstract)
Placement halo              1.08 um on every side
Routing blockage            M1 to M7 over the whole outline
M8 and M9                   free over the block except for its supply straps,
                            which are pins
==========================  =====================================================

The block is placed on the SoC's placement grid like any macro, and no SoC
cell may stand inside its outline. The halo is the rule that the block applies
around its own partitions and SRAMs. It keeps SoC cells out of the strip in
front of the pins, where the SoC's wires leave the edge.

MX mirrors the block about its horizontal axis, so the ingress pins stay on
the west edge and the egress pins on the east edge, while the register port,
the clocks, the resets and the test pins move to the north edge. The port
timing is the same in both orientations. MY and R180 would put the ingress on
the east edge, away from the channel estimator that abuts the west edge, and
are not supported. R90 and R270 turn the M8 and M9 straps across the layers'
preferred directions and are not allowed.

Pins
----

Every signal pin stands on the outline, with its shape 0.084 um deep on M4 or
M5 and 0.070 um deep on M6. The positions are pin centres in R0, read from the
hand-off abstract. Within a group the bits run in ascending index order, and
the groups of an edge follow each other in the order of the table.

==============================================  =====  ======================  =============  ======
Pins                                            Edge   Position (um)           Pitch          Layers
==============================================  =====  ======================  =============  ======
``ingress_data[255:0]``                         west   y = 7.980 to 289.808    1.105 um       M4, M6
``ingress_exponent[5:0]``                       west   y = 290.892 to 296.464  1.105 um       M4, M6
``ingress_first`` to ``ingress_valid``          west   y = 297.564 to 301.980  1.105 um       M4, M6
``egress_data[127:0]`` (lane 0)                 east   y = 301.520 to 272.400  level with P2  M6
``egress_data[255:128]`` (lane 1)               east   y = 8.400 to 37.520     level with P3  M6
``egress_data[383:256]`` (lane 2)               east   y = 263.696 to 234.448  level with P2  M6
``egress_data[511:384]`` (lane 3)               east   y = 46.224 to 75.472    level with P3  M6
``egress_first`` to ``egress_valid``            east   y = 153.036 to 157.072  0.58 um        M4, M6
``reg_ack`` to ``scan_out[7]``                  south  x = 3.996 to 84.876     0.816 um       M5
``clk``                                         south  x = 344.412                            M5
==============================================  =====  ======================  =============  ======

The ingress flags run from south to north as ``ingress_first``,
``ingress_last``, ``ingress_ready``, ``ingress_start`` and ``ingress_valid``,
and the egress control as ``egress_first``, ``egress_lane_valid[3:0]``,
``egress_last``, ``egress_ready`` and ``egress_valid``. Pins that alternate
between layers start on M4 with the first pin of the edge's run
(``ingress_data[0]``, ``egress_first``). Each egress lane sits level with the
partition pins that carry it, so its bits run from north to south in lanes 0
and 2 and from south to north in lanes 1 and 3. The south pins run from west
to east as ``reg_ack``, ``reg_addr[11:0]``, ``reg_clk`` (x = 14.604),
``reg_rdata[31:0]``, ``reg_req``, ``reg_rst_n``, ``reg_wdata[31:0]``,
``reg_we``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_mode`` and
``scan_out[7:0]``. ``clk`` stands alone at the middle of the vertical channel
between the partitions.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V (SS), 0.70 V
(TT) and 0.77 V (FF). Its top grid ends in straps on M8 and M9, and every one
of them is a supply pin of the abstract. The SoC grid lands on these straps
from above through V9, or continues them on M8 and M9 at the same positions.
Below M8 the block joins the straps on its own to its M7 mesh, to the M5 and
M6 straps of its strips and channels, to the partitions' M6 pins and to the
cell rails.

=====  ==========  =====  =======  =====  ======  ============  =====  =====================
Layer  Direction   Width  Spacing  Pitch  Offset  First centre  Pairs  Extent (um)
=====  ==========  =====  =======  =====  ======  ============  =====  =====================
M8     horizontal  1.6    1.6      10.8   4.0     y = 5.890     28     x = 5.198 to 614.798
M9     vertical    1.6    1.6      21.6   4.0     x = 5.998     29     y = 1.881 to 308.079
=====  ==========  =====  =======  =====  ======  ============  =====  =====================

Width, spacing, pitch and offset are the top grid's settings in
``flow/top/power_grid.tcl`` at commit a04528a. M8 runs every 10.8 um, twice as
often as M9, since commit 442d930 halved its pitch from 21.6 um. The first
centre, the count and the extent were measured on the hand-off abstract. The
first strap of each layer is ``VSS``, centred at the core edge plus the
offset, and ``VDD`` follows it at one width plus one spacing (3.2 um), so
strap pair k has its ``VSS`` centre at the first centre plus k times the
pitch. When the grid changes, the table takes the new settings and the
measured columns are read again from the abstract. The layout's own supply
pins (DEF and GDS) are the M9 straps alone. The M8 straps are pins in the
abstract only, and they are joined to M9 inside the block.

The grid below M8 is internal to the block. M7 carries straps of 0.544 um
every 10.8 um, ``VSS`` first and ``VDD`` 1.088 um on. Their offset from the
core edge is chosen by the floorplan, 6.03 um in the final top, so that each
column of channel buffer SRAMs lies under two whole straps of each rail. The
mesh misses the centre line of the east partition column (x = 475.551 um) by
2.0 um on ``VDD`` and 3.1 um on ``VSS``, so an M7 pair of its own stands on
that line, ``VDD`` centred at x = 475.007 um and ``VSS`` at 476.095 um, each
joined to M6 below and to every M8 strap of its rail. Sign-off's grid model
feeds a partition at the centre and both ends of each M6 supply pin, and
without the pair the centres drew their current along up to 3.1 um of pin. The
west column's centre line lies within one pair step of the mesh on both rails
and has no pair of its own. The strips and channels also carry M5 and M6
straps every 5.4 um on the partitions' own lattices, as *Floorplan* describes.

The specification gives each rail a static drop of 3%, shared as 2.0% in the
top grid and 1.0% in a partition, counted from the block's M9 straps with
every strap fed. None of it is left to the SoC, whose own drop down to the
straps must be budgeted on top of the block's 3%. Every M9 strap of both rails
must be connected, because the block's figures assume supply on all of them.
In the sign-off run of release 1.0 (commit a04528a), with every SRAM counted
at 2 mW as the specification prescribes, a partition drops 0.29% and the top
grid 1.31% on VDD and 1.16% on VSS, 1.60% and 1.44% summed against 3%. The
block draws 377.3 mW at TT in the workload, of which each partition takes
80.1 mW. The drop left over at the straps is therefore about 1.4% a rail,
but the block gives none of it away. These drop and power figures are those of
release 1.0 and were not measured again for releases 1.1 and 1.2. The grids of
both levels are unchanged in release 1.2, but its cells, spares among them,
are placed anew.

Clocks
------

``clk`` (833 ps) and ``reg_clk`` (3,333 ps, asynchronous to ``clk``) enter on
the south edge at x = 344.412 and 14.604 um, both on M5. Each has its own tree
inside the block, and the SoC delivers the clock at the pin only. The
``reg_clk`` tree is delayed at its root so that it reaches the register front
end when ``clk`` reaches the register block.

The port budgets count from the mean clock arrival at the block's registers,
not from the pin, so an SoC neighbour balances its bus against that arrival.
At SS, midway between early and late arrival on the flat routed layout, the
mean is 488.0 ps for ``clk`` and 540.3 ps for ``reg_clk`` on the top of
release 1.0, the same in ``func`` and ``scan_shift``. On the top of release
1.1 it is 488.0 ps and 540.6 ps, and on the top of release 1.2, whose trees
were built again, 518.0 ps and 584.4 ps in both modes. The Liberty views
carry the clock tree as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs at the ``clk`` pin.

======  =====================  =====================
Corner  ``clk`` min tree path  ``clk`` max tree path
======  =====================  =====================
SS      448.3 to 488.9         558.6 to 599.0
TT      340.8 to 368.8         420.6 to 448.3
FF      279.0 to 298.7         344.4 to 363.8
======  =====================  =====================

The figures are the rising arcs of release 1.2, over the clock slew of the
tables (0 to 301.8 ps at SS). In releases 1.0 and 1.1 the arcs ran from 426.6
to 459.0 ps and from 507.9 to 540.0 ps at SS, 327.0 to 348.2 ps and 384.9 to
405.6 ps at TT, and 269.7 to 283.7 ps and 316.0 to 329.6 ps at FF, over a
clock slew of 0 to 301.8 ps at SS.

The arrivals in each partition are the late arrivals at SS with the
constraints' derates, from ``make clock-report`` on the layouts of release
1.2 at commit 6b8752d (flat, both levels' parasitics, the top after its hold
ECO). The counts include the spare flops, 60 in each partition and 49 at the
top. The root column gives the arrival at the input of the partition's first
clock buffer, just inside its clock pin.

=================  =====  ======  =====  =====  =====
Sinks              Root   Count   Min    Mean   Max
=================  =====  ======  =====  =====  =====
``u_partition_0``  270.2  15,448  511.9  547.2  578.1
``u_partition_1``  270.1  15,448  511.7  547.0  578.0
``u_partition_2``  274.8  15,448  518.0  553.3  584.3
``u_partition_3``  275.5  15,448  518.7  554.0  585.0
west strip                6,711   543.8  589.8  611.0
east strip                4,985   546.0  573.4  592.9
channels                  40      546.0  562.9  589.0
all sinks                 73,528  511.7  555.5  611.0
=================  =====  ======  =====  =====  =====

The skew over all sinks is 99.3 ps, and every sink is reached within the
specification's 650 ps. On the final layouts of release 1.0 (commit a04528a),
whose tree release 1.1 kept, the sinks were reached between 494.3 and
555.9 ps with 61.6 ps of skew, and the roots at 236.5 to 242.3 ps. The
partitions' pins lie inside the block, and their rows serve the buses between
partitions, which the SoC does not see.

At the port registers, the table gives the late arrival at the clock pin of
the register or clock gate behind each port group, the latest of the group,
from the hand-off run of release 1.2 on the routed top with the partitions'
views. Every figure lies 18 to 66 ps above that of release 1.1, which
differed from release 1.0 by 0.5 ps at most, except in the rows whose latest
path ends at a clock gate in release 1.2 alone. Those lie 26 to 109 ps below
(the three flags at SS and TT, ``egress_ready`` at TT and FF).

==================================================================  =====  =====  =====
Port group                                                          SS     TT     FF
==================================================================  =====  =====  =====
``ingress_data``, ``ingress_exponent``, ``ingress_last``            569.3  432.3  353.7
``ingress_valid``, ``ingress_first``, ``ingress_start``             466.6  357.6  294.7
``ingress_ready``                                                   560.5  428.4  352.1
``egress_data``                                                     554.6  420.4  344.1
``egress_valid``, ``egress_first``, ``egress_last``, lane valids    553.1  418.9  341.7
``egress_ready``                                                    526.7  275.8  227.3
``reg_addr``, ``reg_wdata``, ``reg_we``                             656.0  478.1  373.6
``reg_req``                                                         481.0  351.7  275.4
``reg_ack``, ``reg_rdata``                                          649.7  473.7  370.4
==================================================================  =====  =====  =====

In release 1.2 the latest paths of ``ingress_valid``, ``ingress_first`` and
``ingress_start`` end at the enable of the clock gate
``u_ingress_unpacker.g_entry[0].u_gate`` at every corner. A clock gate sits on
a shorter clock branch than the registers, so the row of the three flags lies
below the register rows of ``clk``. In release 1.1 the path of ``ingress_first``
ended at a register at SS and TT, and the row dropped at FF alone. The latest
path of ``egress_ready`` ends at a register at every corner in release 1.1 and
at SS in release 1.2. At TT and FF in release 1.2 it ends at the enable of the
clock gate ``u_result_merge.u_egress_gate``, so its row lies lowest there.

Port budgets
------------

Every functional port is timed against one of the two clocks, with the
specification's 25 ps setup and 8 ps hold uncertainty and 5% early and late
derates. The outside figures are the delays that the SoC may take, counted
from the mean clock arrival, and every minimum is 0 ps. Inputs are driven by
``BUFx4f_ASAP7_75t_L`` in the constraints.

The functional mode (``func``) holds ``scan_en``, ``scan_mode`` and
``scan_in`` low. Each ``scan_out`` is driven by a lockup latch on the clock of
its chain's last ``reg_clk`` flop, and carries no functional data, so
``func`` checks neither setup nor hold on it. Its output delay is written
against ``clk``, and both checks are cut by timing exceptions.

====================================================  ===  =======  ================  ===========  =====
Ports                                                 Dir  Clock    Outside max       Outside min  Load
====================================================  ===  =======  ================  ===========  =====
``ingress_*`` but ``ingress_ready``                   in   clk      300               0
``ingress_ready``                                     out  clk      300               0            4 fF
``egress_ready``                                      in   clk      420               0
``egress_*`` but ``egress_ready``                     out  clk      420               0            12 fF
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  in   reg_clk  1,600             0
``reg_ack``, ``reg_rdata``                            out  reg_clk  1,600             0            8 fF
``scan_out``                                          out  reg_clk  not checked       not checked  4 fF
``rst_n``                                             in   async    833 wire bound
``reg_rst_n``                                         in   async    3,333 wire bound
====================================================  ===  =======  ================  ===========  =====

In ``scan_shift`` both clocks run at 10 ns on one waveform, with ``scan_en``
and ``scan_mode`` high. ``scan_in`` and ``scan_out`` take 3,000 ps outside at
most and 0 ps at least, the functional ports keep the figures above, and each
reset's wire is bounded by 10,000 ps.

The constraints of both modes are handed over as ``charoite_qrd.func.sdc``
and ``charoite_qrd.scan_shift.sdc``. They read in any SDC timer with the
routed netlists and SPEF, because each names the register from which the
budgets count (``-reference_pin``), the one whose arrival at SS lies nearest
the mean. The ``clk`` reference sits inside ``u_partition_3``, so the files
serve a flat timing run of both netlists, while SoC timing uses the Liberty
views, whose arcs already hold the clock trees.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the register front end.
Both are asynchronous and active low, may be asserted and released at any
time, and pass through two-flop synchronizers inside the block, so the SoC
needs no synchronizer of its own. Both clocks must run during any reset. The
Liberty views give each reset pin a setup check against its clock, which does
not apply. The block bounds only its own wire from the pin to the
synchronizer, and the SoC should time both pins as asynchronous.

Edges are counted from the first edge of the domain's clock after the pin
changes. A first sample inside the synchronizer's setup window can add one
edge to every figure.

==========================================  ==============  ==============
Event                                       ``rst_n``       ``reg_rst_n``
==========================================  ==============  ==============
Synchronized reset asserted                 edge 2          edge 2
Ports closed (flop cleared)                 edge 3          edge 3
Logic reset asserted                        edge 4          edge 4
First edge that clears the logic            edge 5          edge 5
Synchronized reset released                 edge 2          edge 2
Logic reset released                        edge 5          edge 4
Ports open                                  edge 6          edge 5
==========================================  ==============  ==============

=============  ==================  ==========================
Reset          Minimum length      At 1.2 GHz and 300 MHz
=============  ==================  ==========================
``rst_n``      8 T_clk + 4 T_reg   20 ns
``reg_rst_n``  2 T_reg + 4 T_clk   10 ns
=============  ==================  ==========================

T_clk is the ``clk`` period and T_reg the ``reg_clk`` period. Each length
drains a register access in flight, as the specification's section on minimum
lengths derives. When both resets are asserted together, each must meet its
own minimum, and their order is free. ``ingress_ready``, ``egress_valid`` and
``reg_ack`` are low while the ports are closed.

Test
----

Full scan runs on eight chains from ``scan_in[i]`` to ``scan_out[i]``. Each
chain passes through one segment of every partition in order P0 to P3, then
through the top's ``clk`` flops and its share of the ``reg_clk`` flops. A
``DLLx1_ASAP7_75t_L`` lockup latch, transparent while its clock is low, ends
every partition segment, separates the top's ``clk`` and ``reg_clk`` flops and
drives ``scan_out``. The chains of the two SoC instances are independent, and
a chain of one can follow a chain of the other directly on the same clock,
since its last stage is a lockup.

The chains of release 1.0 (final layouts of commit a04528a), as the layout
flow stitched and reordered them (``build/layout/*/scan_chains.txt``):

===============  ===============  ==========================================
Figure           Value            Note
===============  ===============  ==========================================
Chains           8
Flops a chain    9,149 to 9,154   1,921 or 1,922 in each partition
                                  segment and 1,465 or 1,466 at the top,
                                  73,213 scan flops in all
Lockups a chain  6                one a partition and two at the top
Shift clock      10 ns (100 MHz)  ``clk`` and ``reg_clk`` on one waveform
Test pins        18               ``scan_en``, ``scan_mode``,
                                  ``scan_in[7:0]``, ``scan_out[7:0]``
===============  ===============  ==========================================

The table gives release 1.0. Release 1.1 added one flop to chain 3, and the
chains of release 1.2 are given in section Release 1.2.

``scan_mode`` is high for the whole test. It bypasses both reset
synchronizers, so each reset pin then drives its reset pipeline directly.
``scan_en`` is the shift enable and the test enable of every clock gate. In
functional operation both are held low and ``scan_in`` is ignored.
``scan_out`` carries the last bit of each chain and is unspecified outside
shift. The ASAP7 scan flops have only an inverting output, so the value seen
at ``scan_out`` follows the parity of the flops in the chain, which
``make test-scan`` traces.

Views
-----

================================  ==================  ==============================================
File                              Corners             Content
================================  ==================  ==============================================
``charoite_qrd.gds``                                  routed top with the four partitions merged
``charoite_qrd.lef``                                  abstract with the pins, M1 to M7 blocked, and
                                                      the M8 and M9 straps as supply pins
``charoite_qrd_slow.lib``         SS, 0.63 V, 100 C   timing model of the block in ``func``
``charoite_qrd_typical.lib``      TT, 0.70 V, 25 C    timing model of the block in ``func``
``charoite_qrd_fast.lib``         FF, 0.77 V, 0 C     timing model of the block in ``func``
``charoite_qrd.v``                                    routed netlist of the top, partitions as cells
``qrd_partition.v``                                   routed netlist of the partition
``charoite_qrd_CORNER.spef``      slow, typical,      parasitics of the top
                                  fast
``qrd_partition_CORNER.spef``     slow, typical,      parasitics of the partition, for each of its
                                  fast                four instances
``charoite_qrd.func.sdc``                             functional constraints
``charoite_qrd.scan_shift.sdc``                       shift constraints
``qrd_partition.spares.csv``                          spare cells of the partition, one line a cell
``charoite_qrd.spares.csv``                           spare cells of the top, one line a cell
================================  ==================  ==============================================

Each Liberty view is written in a session with only its own corner loaded and
from the functional constraints without their driving cells, so that no
corner takes another's delays and no arc carries the driver of the clock pin.
ASAP7 has one set of extraction rules, so the three SPEF files of a level hold
the same parasitics. The views were read back into the timer beside the routed
top at each corner, and the setup, hold and clock-to-output of every
synchronous port agree within 1.3 ps in releases 1.0 and 1.1 and within
2.1 ps in release 1.2 (run records *Second hand-off views*, *Third hand-off
views* and *Fourth hand-off views*). The view writer leaves out the
arc between two outputs of a cell, which a full adder has from ``CON`` to
``SN``. A port whose latest path runs through
such an arc is therefore optimistic in the view, as ``egress_ready`` was by
6.6 ps at SS on the layouts of commit 1847b84. On the final layouts of
release 1.0 (commit a04528a) its path through the full adder lies 17.6 ps
behind the latest path, which passes no such arc, so the slow view and the
routed top both ask for -168.8 ps. Release 1.1 gives the same figure on both
sides. The pin keeps 68.8 ps of setup margin at the specification's
420 ps outside. On the layouts of release 1.2 the latest path at SS passes
such an arc, from ``CON`` to ``SN`` of the full adder ``_34204_``, and the
slow view asks for -207.5 ps against -205.5 ps on the routed top, 2.1 ps
optimistic and within the hand-off's tolerance of 5 ps. Its latest paths at TT
and FF pass no such arc, and the two sides agree there within 0.4 ps. Counted
from the mean arrival of 518.0 ps, the pin keeps 75.5 ps of setup margin in
release 1.2.

The SRAM ``fakeram_256x128`` has a typical view only, which every corner uses
with a 10% derate. No port path passes through an SRAM, so the port arcs do
not rest on it. The following figures do, and are estimates at SS and FF:

- the ``minimum_period`` arcs of the views (801.9 ps at SS, 605.4 ps at TT
  and 502.3 ps at FF for ``clk`` in release 1.2, against 820.7, 592.5 and
  473.5 ps in release 1.1 and 768.3, 579.0 and 473.5 ps in release 1.0),
  which cover the internal paths through the SRAMs;
- the block's internal setup and hold slack at SS and FF;
- the arrival at the SRAMs' clock pins, and the tree delays of the branches
  that drive them;
- power and static drop, with every SRAM counted at 2 mW.
