Floorplan
=========

The block is a 2:1 die with four copies of ``qrd_partition`` in a two by two
array, a west strip that holds the ingress unpacker, the channel buffer, the
scheduler, the distribution and the register block, and a narrow east strip
that holds the result merge. P0 (north-west) and P2 (north-east) stand in R0,
P1 (south-west) and P3 (south-east) in MX. An east partition is never mirrored
in y, because its pin bands must stay level with those of its west neighbour.

The outline comes from the synthesis after timing closure (commit 0b6e25e).
``flow/floorplan.py`` derives it from the two netlists and writes it to
``flow/common/outline.tcl``, which the floorplan scripts of both levels read.
``make outline`` repeats the derivation. The outline is fixed when the RTL is
frozen. Positions and widths in the layout were measured on the floorplan and
placed DEFs of commit 3f91c7a (run record *Placement with the divided result
store*).

.. figure:: images/charoite_qrd.png

   The routed top of commit a04528a after its hold ECO, drawn by ``make picture``. The SRAMs,
   the partitions, the density of the standard cells and the wires of the
   ingress data, distribution and result buses are shown. Supply nets, fill
   and all other nets are left out.

Partition outline
-----------------

The core is sized so that standard cells, taps and the eight result store
SRAMs fill 63% of it. Cell area is taken from the synthesized netlist, and
the growth from the swap of every plain flop for its scan twin
(``DFFHQNx1`` at 1.08 um to ``SDFHx1`` at 1.35 um) is added. Taps are
counted from the rows that the outline gives. The areas below are those of the
derivation at commit 0b6e25e.

================================  ==============
Item                              Area (um2)
================================  ==============
Standard cells (79,719)           10,473.9
Scan flop growth (15,373 flops)   1,120.7
Eight ``fakeram_256x128``         11,235.8
Taps and end caps (estimate)      137.9
Total                             22,968.3
Core at 63%                       36,457.6
================================  ==============

The core's aspect ratio is not free. The die must be twice as wide as it is
high, and its width holds two partitions, the west and east strips and the
vertical channel, while its height holds two partitions and the horizontal
channel. With the strip widths below, that condition gives a core height of
145.80 um (540 rows of 0.27 um) and a width of 250.07 um (4,631 sites of
0.054 um), which holds 63.0%. The outline adds 19 sites (1.03 um) on each side
and 4 rows (1.08 um) at the top and bottom. The netlist of commit 3f91c7a has
78,429 standard cells (78,437 with the SRAMs), fewer than the 79,719 that the
outline was sized for, so it fills the core a little less.

==============================  ==============================
Figure                          Value
==============================  ==============================
Outline                         252.13 x 147.96 um
Core                            250.07 x 145.80 um
Utilization at the floorplan    63.0% derived at commit 0b6e25e,
                                62.9% at commit 3f91c7a (cells,
                                taps and SRAMs)
Halo around each SRAM           1.08 um on every side
Tap spacing                     one tap every 50 um in a row,
                                staggered by 25 um between rows
==============================  ==============================

Inside the partition, the SRAMs stand in one row against the outer (north)
edge in four back-to-back pairs. The west SRAM of each pair is in R0 and the
east one in MY, so both keep their pin edges (M4, all on one side) towards
the logic columns between the pairs. Five logic columns remain, of 23.26 um
on average. The pairs are moved to the M5 strap grid (below). At commit
3f91c7a the pairs start at x = 25.11, 79.11, 138.51 and 192.51 um and the
SRAM row at y = 62.88 um, which leaves columns of 24.08, 20.56, 25.96, 20.56
and 25.15 um from west to east. A row piece beside a macro that is shorter
than 14 um gets no tap, so a column between two pairs must be at least 14 um
plus a halo on each side wide. ``flow/floorplan.py`` refuses an outline whose
columns average under 16.66 um (14 um, two halos and 0.5 um). The logic lies
in the columns and in the 61.8 um band below the SRAM row.

.. figure:: images/qrd_partition.png

   The routed partition of commit dc17e5a, drawn by ``make picture``. Cells
   are coloured by the unit that names most registers around them, because
   the other cells lose their hierarchical names in synthesis. Pins are drawn
   stretched outward from their edge.

Partition pins
--------------

The bus pins sit on M6 in two bands on each side edge, beside the SRAM row.
Each band holds 143 slots, one on every third M6 track (0.192 um), skipping
the tracks within 0.15 um of a supply strap. The extents below were measured
on the placed partition of commit 3f91c7a.

==========  =============  =================  =========================
Edge        Band           Pins               y (um, partition frame)
==========  =============  =================  =========================
West        A              ``in_*``           108.7 to 141.6
West        B              ``ft_in``          70.9 to 103.8
East        A              ``ft_out``         108.7 to 141.6
East        B              ``out_*``          71.4 to 103.8
South       middle         ``clk`` and the    119.9 to 131.3 (x)
                           control pins
==========  =============  =================  =========================

Both bands run in the bundle order of the feedthrough (valid, data, tag), so
``ft_out[k]`` of P0 is level with bit k of P2's ``in_`` bundle, and ``out_``
of P0 is level with ``ft_in`` of P2. Each of these buses crosses the vertical
channel straight on M6. The clock pin is at the middle of the inner (south)
edge on M5, with 1 um free on each side. ``rst_n``, ``out_advance``,
``scan_en`` and ``scan_in`` lie west of it and ``credit_return`` and
``scan_out`` east of it, on M5 tracks between the M5 straps.

Top die
-------

The die size was derived at commit 0b6e25e. The strips, channels and origins
were measured on the placed top of commit 3f91c7a.

==============================  ==============================
Figure                          Value
==============================  ==============================
Die                             619.92 x 309.96 um (2:1)
Margin to the core              2.0 um in x (37 sites), 1.89 um in y
                                (7 rows)
West strip                      85.27 um
East strip                      16.31 um
Vertical channel                10.10 um
Horizontal channel              10.21 um
Partition origins               x = 87.264 um (P0, P1) and
                                349.488 um (P2, P3), y = 160.064 um
                                (P0, P2) and 1.896 um (P1, P3)
==============================  ==============================

The die height is 2 x 2.0 + 2 x 147.96 + 10 um, rounded to a whole pair of
rows, and the width is twice the height. The west strip is sized by its SRAM
columns rather than by its logic (3,008 um2 of cells): three SRAM widths of
16.72 um, two logic columns of at least 16.66 um, and one halo. The east
strip holds 1,456 um2 of merge logic, which would fit in 8 um, but the
derivation gives it at least 16.66 um as well. What the 2:1 rounding leaves
over is shared between the two strips in proportion to their widths, which
gives a west strip of 84.90 um, an east strip of 16.73 um and channels of
10.04 um. The partitions are placed at origins that keep their M5 and M6 pins
on the top's tracks (x on a 0.432 um grid, y on the M6 pitch, with the offset
of the mirror for P1 and P3), which moves the strips and channels to the
figures above. Both channels stay under the 12 um limit.
The east strip ends up under 16.66 um, but it borders a partition halo on one
side only, so its rows are 15.23 um long and still take taps.

The top is floorplanned, placed and routed against an abstract of the routed
partition (``build/layout/qrd_partition/qrd_partition.lef``), which keeps its
outline, its pins and its M6 supply straps and blocks M1 to M6 over the whole
outline. Paths into and out of the partitions are timed with the routed
partition's timing models, one for each corner, each written in a session
with only that corner loaded and from the partition's constraints without
their driving cells.

Both channels carry a placement density cap of 15% during global placement,
outside a 20 um square at their crossing. Without it the placer put 1,803 of
the exponent store's flops and about 900 of its read gates into the
horizontal channel beside the west strip, and the router stalled near 5,000
markers there (run record *First clock trees, routes and sign-off*). The caps
leave room for repeaters and stations and are removed once the cells are
placed, because legalization refuses the fixed taps under a blockage.

West strip at commit 3f91c7a, from the west edge:

======================  =========  ====================================
Column                  Width      Contents
======================  =========  ====================================
Ingress                 16.8 um    unpacker, beside the ingress pins
SRAM column A (R0)      16.7 um    three channel buffer SRAMs, pins west
SRAM column B (MY)      16.7 um    three SRAMs, back to back with A,
                                   pins east
Distribution            17.1 um    read side, rotation, launch registers
SRAM column C (R0)      16.7 um    two SRAMs at the north end, pins
                                   west, backed by the partitions
======================  =========  ====================================

Columns A and B stand 2.16 um apart. Each SRAM is moved by a few nm onto the
M4 tracks, which its pins need, and two columns that abut then leave their M4
shapes too close (three spacing markers along the shared edge). Column C ends
1.10 um short of the partitions. The SRAMs
of a column are stacked from the top, the highest 0.24 um below the core edge,
with 2.13 um between them once each is moved down to a whole row. The
register block's registers are held by a region at the south end of the
strip, below the lowest SRAMs (y under 49.59 um), where the register port
pins are. The placer treats a region as a fence, so the block's unnamed gates
stand just outside it.

The egress tone count (``u_result_merge.tones_delivered``) is read by the
register block at the far corner of the die, so its three flops are held by a
region of 8 x 4 um at the crossing of the two channels. The path from
``egress_ready`` and the path to the counter then each cover about half of
the distance.

Top pins
--------

==================  ======  ==========================================
Ports               Edge    Placement
==================  ======  ==========================================
``ingress_*``       west    spread over the height, M4 and M6 in turn
``egress_data``     east    level with the partition pin that carries
                            each bit, on M6
``egress_*``        east    control at the horizontal channel
``reg_*``, resets,  south   under the west strip, on M5
scan
``clk``             south   middle of the vertical channel, on M5
==================  ======  ==========================================

Lane p of ``egress_data`` carries the results of partition p. Lanes 0 and 1
leave P2 and P3 through their feedthroughs (``ft_out``, band A) and lanes 2
and 3 through their own ``out_`` bands, so each egress bit is placed level
with the pin it comes from. The station, FIFO entry and egress register of
a bit then line up across the east strip. With the egress pins spread
evenly instead, the merge logic was pulled across the die and the top missed
by 146 ps, and by 345 ps once the merge registers were also held in the east
strip (run record *First placement of both levels*).

Power grid
----------

============  ========  ==================================================
Level         Layer     Shapes
============  ========  ==================================================
Partition     M1, M2    rails on every row, 0.018 um
Partition     M5        VSS and VDD straps of 0.12 um, 0.072 um apart, every
                        5.4 um
Partition     M6        straps of 0.288 um, 0.096 um apart, every 5.4 um, to
                        the outline; these are the supply pins
Partition     M4 to M5  vias onto each SRAM's M4 rails
Top           M1, M2    rails in the strips and channels
Top           M5, M6    the partition's straps, in the strips and channels,
                        on the partitions' own lattices
Top           M7        straps of 0.544 um, 0.544 um apart, every 10.8 um,
                        and a pair on a partition column's centre line where
                        the mesh misses it, joined to M6, to the partitions'
                        M6 pins and to the SRAM straps
Top           M8        straps of 1.6 um, every 10.8 um
Top           M9        straps of 1.6 um, every 21.6 um; these are the supply
                        pins
Top           M5, M6    straps over each channel buffer SRAM, joined to its
                        M4 rails and to M7
============  ========  ==================================================

Each SRAM pair starts 2.2 um past an M5 strap. A strap that straddles an
SRAM edge can't place its vias onto the SRAM's rails, which had cut off one
SRAM's M4 to M5 connection at 109 places before commit 5f972ed brought in
this rule.

The static drop of 3% a rail is shared as 1.0% in a partition and 2.0% in the
top grid, and the top grid is sized for about 1.5% to leave a margin. Sign-off
counts each SRAM at 2 mW. The strips draw their own current as follows
(sign-off power at TT of the layouts of commit 61b818a, 0.7 V):

================  ===========  ==========  ===========  ==================
Region            Cells (mW)   SRAMs (mW)  Current      Density
================  ===========  ==========  ===========  ==================
West strip        8.4          16.0        34.9 mA      0.8 uA/um2 of rows
East strip        6.4                      9.1 mA       1.8 uA/um2
Channels          0.7                      1.0 mA
================  ===========  ==========  ===========  ==================

The rails are the weak part. M1 and M2 at 0.018 um have 70 and 46 ohm/um
(sign-off's sheet resistances), 28 ohm/um together. A rail carries 0.5 uA
per um in the east strip, so between straps 5.4 um apart its distributed
drop is 0.05 mV and the straps' pitch is set by single cells instead. The
largest clock buffers draw about 67 uA (the first top grid's worst point, a
BUFx12f, dropped 16.3 mV over 8.7 um of rail). Between two straps 5.4 um
apart such a cell sees 28 x 5.4 / 4 = 38 ohm, or 2.5 mV (0.36%), and at
most 10 mV at a row end that is fed from one side. The first top grid had
only M7 straps every 10.8 um, reached by stacks from every rail, so the rows
beside an SRAM column were fed from one strap up to 9.8 um away.

The upper layers add little. Each M5 pair collects a 5.4 um column of cells,
10 uA per um in the east strip, and is fed by an M6 pair every 5.4 um
(0.14 mV). Each M6 pair is fed by M7 every 10.8 um (0.19 mV), M7 by M8 every
10.8 um (0.21 mV) and M8 by M9 every 21.6 um (0.29 mV), about 0.8 mV or
0.12% in all. The SRAMs dominate the west strip. Each draws 2.86 mA through
its own M5 and M6 straps into the M7 straps above it.

The partitions' current sets the upper grid. Each partition draws 80 mW, or
114 mA at 0.7 V, through its M6 pins, and sign-off's grid model takes a
hardened block's current in at the centre and at both ends of each supply
pin rather than over its area. A partition's current therefore enters the
top grid along the partition's centre line and its two edges, and it must
reach M7 over the pin itself (0.288 um of M6, 1.3 ohm/um) before M7 and M8
spread it. The mesh meets the west column's centre line within 1 um for both
rails, but it passes the east column's 2.0 um from a VDD strap and 3.1 um
from a VSS strap. With M8 every 21.6 um the partitions dropped 13.2 mV
(1.88%) on VDD and 13.7 mV (1.96%) on VSS in the first release run (commit
dc17e5a), where the worst cell of the strips dropped about 5 mV. Where the
mesh misses a column's centre line by more than one pair step (1.088 um),
the floorplan therefore adds an M7 pair on it, VDD to the west, and M8 runs
every 10.8 um, which halves the length of M7 that carries a partition's
current to M8. The release run of commit a04528a read 9.2 mV (1.31%) on VDD
and 8.1 mV (1.16%) on VSS, the worst nodes again at the partitions.

The top's M5 and M6 straps follow the partitions' own lattices, the west
column's M5 straps in the west half of the die and the east column's in the
east half, the south row's M6 straps in the south half and the north row's
in the north half. Where a strap crosses a channel it stands on the tracks
that the partitions' straps already take, so no partition pin lies under
one. The mirrored south row starts its M6 pairs with VDD, as its partitions
do. The floorplan picks the M7 offset (6.03 um at commit 518979a) so that
each SRAM column lies under two whole VSS and two whole VDD straps, with no
strap across a SRAM edge. At the former offset of 2.0 um a VSS strap fell in
the halo of the column beside the partitions, whose SRAMs then reached VSS
over one strap and VDD over two; that is why VSS dropped more than VDD in
every earlier run. Vias between M6 and M7 use a cut pitch of 0.078 um and
between M8 and M9 one of 0.114 um, because the default arrays break the
spacing rules of the DRC deck and of the GDS. The rails reach M7 through M5
and M6 only, since the stacks from each rail straight to M7 broke the V6
spacing rule 35,272 times.

Clock trees
-----------

The tree builder builds each level's tree from its clock pin with BUFx4f to
BUFx12f cells, a 40 ps skew limit, and clock wires priced on M5, whose
resistance is well under the platform's clock wire figure. In the partition
the wire between two tree cells is held to 56 um and the slew aim at the
registers to 40 ps, and any tree driver whose far loads see over 40 ps in the
placement estimate gets the next larger buffer, because routing added up to
15 ps to that estimate and leaf buffers fed over long wires had reached
78 ps at SS. The 40 ps aim of release 1.4 (35 ps before) lets each leaf
buffer drive more registers, which took 0.38 mW off the partition's tree at
TT at the clock tree stage (run record *Clock tree power*). A clock gate whose registers arrive more than 10 ps before the
mean of its clock gets buffers ahead of its clock pin
(``flow/common/clock_gate_balance.tcl``). The top's ``reg_clk`` tree follows
the ``clk`` tree at the register block through a chain of buffers at its
root, because ``scan_shift`` times both clocks together. The clock section of
the specification gives the budgets and why the top has no trunk of its own.

Hold is repaired at the fast corner after the tree, in the functional
constraints and then in a second session in the ``scan_shift`` constraints,
again on the global routes and once more on the extracted wires. Repair may
use the HB delay cells, which the other stages leave out. The margins are the
largest difference between the flow's extraction and sign-off's on endpoints
within 30 ps of a miss, measured by ``make hold-correlation`` on the layouts
of commit 61b818a:

===============  ======  =======  =======  ======
Level and mode   Ends    Median   p99      Max
===============  ======  =======  =======  ======
Partition shift  21,016  0.37 ps  3.31 ps  7.42 ps
Top shift        11,303  0.49 ps  9.61 ps  11.41 ps
Top functional   11,274  0.49 ps  9.64 ps  11.41 ps
===============  ======  =======  =======  ======

The margins are 8 ps in the partition and 12 ps at the top. The scan-in
pins keep their hold checks in the functional mode, since ASAP7's scan flops
time them whatever ``scan_en`` holds, so both sessions see the shift paths.
The partition's flow holds ``scan_en`` at 0 as sign-off's functional mode
does. The top's leaves it free, because repair took the held net for a
constant and left the exponent store's scan enable pins at 400 ps against
the 320 ps limit. After the top is routed, a hold ECO
(``flow/top/eco_hold.tcl``) holds the inputs from the neighbours to the
earlier of two references, the top's own mean clock arrival and the block's,
over the partitions' registers too, because the neighbours balance their
buses against the block's figure. A second ECO session
(``flow/top/eco_shift_hold.tcl``) repairs shift hold on the routed wires,
where routing had taken up to 2.3 ps at SS from the crossings between
``clk`` and ``reg_clk``.

Figures of the final layouts of commit a04528a at the slow corner, from
``make clock-report`` (flat, both levels' parasitics, the top after its
ECO):

==================  ======  ===========  ===========  ===========
Sinks               Count   Min (ps)     Mean (ps)    Max (ps)
==================  ======  ===========  ===========  ===========
each partition      15,388  494.3        519.0-527.1  555.9
west strip           6,691  502.7        529.7        547.5
east strip           4,974  502.8        526.7        543.5
channels                21  514.4        523.1        534.2
==================  ======  ===========  ===========  ===========

Every flop and SRAM is reached within 555.9 ps against the 650 ps cap, and
the skew over all 73,238 sinks is 61.6 ps against 120 ps. The partitions' own
share is 311.3 to 313.6 ps against 375 ps. The top's share to the
partitions' clock pins is 236.5 to 242.3 ps, over the plan's 200 ps, because
the top tree is balanced to the partitions' internal latency and the strips'
registers sit at its end; the sum stays 94 ps under the cap. The partition
rows give the range over the four copies.

Scan flops
----------

After the floorplan, every ``DFFHQNxN`` is rebuilt as ``SDFHxN`` under its own
name, with ``SE`` on ``scan_en``. ASAP7 has no scan twin for other flops,
which synthesis does not use. The clock gates that synthesis inferred come
with ``SE`` tied low, and they are joined to ``scan_en`` at the same step.
Right after global placement, ``flow/common/scan_stitch.tcl`` stitches eight
chains at each level by location (run record *Scan chains, first stitch and
shift*). Once the tree is built, ``flow/common/scan_reorder.tcl`` reorders
each run of a chain between its fixed ends so that neighbours share a leaf
clock net and lie close together (run record *Scan chain order after the
clock tree, first run*). A partition's chain ends on a lockup latch beside its ``scan_out``
pin. At the top each chain runs from ``scan_in`` through the four partitions
and then the top's own ``clk`` flops, a lockup, its share of the ``reg_clk``
flops and a lockup beside the ``scan_out`` pins.

Spare cells
-----------

Both levels hold groups of spare cells, so that a later fix can be made in
the metal layers alone. A partition group holds two buffers, one cell of each
other kind below and a tie cell, 18 cells packed side by side over three
adjacent rows in 2.81 um by 0.81 um. A top group leaves out the XOR2 and holds
17 cells in 2.65 um by 0.81 um. The settings are kept in
``flow/common/spares.toml``. ``scripts/spare_plan.py`` places the groups on
each level's floorplan and writes a table of their cells and positions, and
the placement run creates the cells from that table right after global
placement. At the top the placement run then adds groups after its last
legalization, where changes are most likely (section Added groups).

Mix
~~~

The mix is sized for a fix as large as the functional ECO of release 1.1
(run record *Functional ECO of release 1.1*). That ECO copied 74 gates and
added one ``SDFHx1``, and repair added 40 buffers (30 ``BUFx2``, 8 ``BUFx3``,
one ``BUFx4f`` and one ``BUFx5``) and 6 hold buffers. Its gates map onto the
kinds as the table shows. A gate of four or five inputs becomes a gate of
three fed by AND or OR gates, an ``AO21`` becomes an ``AOI21`` and an
inverter, and an ``OAI31``, ``OAI33``, ``OAI221`` or ``OAI322`` becomes a NAND
gate fed by OR gates.

=======  ===========  ======================================  ======  =======
Kind     Cell         Release 1.1 cells mapped onto it        Needed  A group
=======  ===========  ======================================  ======  =======
inv      ``INVx2``    18 inverters, 2 ``AO21``                20      1
buf      ``BUFx4f``   40 buffers of repair                    40      2
nand2    ``NAND2x1``  10 ``NAND2``, ``OAI31``, ``OAI33``      12      1
nor2     ``NOR2x1``   8 ``NOR2``                              8       1
and2     ``AND2x2``   3 ``NAND4``, ``NAND5`` (2), ``AND4``    6       1
or2      ``OR2x2``    ``OR2``, 2 ``NOR4``, 2 ``OAI221`` (4),  11      1
                      2 ``OAI322`` (4)
nand3    ``NAND3x1``  ``NAND3``, 3 ``NAND4``, ``NAND5``,      9       1
                      2 ``OAI221``, 2 ``OAI322``
nor3     ``NOR3x1``   2 ``NOR3``, 2 ``NOR4``                  4       1
and3     ``AND3x1``   ``AND4``                                1       1
or3      ``OR3x1``    ``OAI31``, ``OAI33`` (2), 2 ``OAI322``  5       1
aoi21    ``AOI21x1``  ``AOI21``, 2 ``AO21``                   3       1
oai21    ``OAI21x1``  3 ``OAI21``                             3       1
aoi22    ``AOI22x1``  2 ``AOI22``                             2       1
oai22    ``OAI22x1``  13 ``OAI22``                            13      1
xor2     ``XOR2x1``   none                                    0       1, none
                                                                      at the top
flop     ``SDFHx1``   the new flop                            1       1
tie      ``TIELOx1``                                                  1
=======  ===========  ======================================  ======  =======

The change lay in the top's west strip, which then held 24 groups. A fix of
the same size takes its cells from the groups of such an area, so a group
needs each kind's count divided by 24 and rounded up. That gives one cell of
each kind and two buffers. The partition keeps ``XOR2x1`` although release
1.1 needed none. The top leaves it out, because an XOR takes a NOR2 and an
AOI21 of one group (an XNOR a NAND2 and an OAI21), neither change of the top
so far needed one, and the 3% share has no room for it beside the added
groups. Hold buffers are taken from the buffers and from pairs of inverters,
and at the register port from the delay cells of the added groups. The gates
are of x1 or x2 strength, which repair may use, since it keeps off every
``xp`` cell. ``BUFx4f`` is at least as strong as 39 of the 40 buffers that
repair chose, because a spare drives its wire from where it was placed rather
than from where the wire needs it. ``SDFHx1`` is the scan flop of both levels
(14,958 of the partition's 15,372 flops and 11,719 of the top's 11,725 in
release 1.1).

Count
~~~~~

Each level's spare cells, tie cells included, make up 1% to 3% of its logic
cells, which are all cells but fillers, decaps, taps and macros, spares
included. The share is taken of the layout rather than of the netlist,
because placement adds port buffers and repair buffers. The shares below are
those of the layouts built from commit a3d4602 (run record *Base layouts
of release 1.4*).

=================  ======  ===========  ===========  ==========
Level              Groups  Spare cells  Placed       Final
=================  ======  ===========  ===========  ==========
``qrd_partition``  60      1,080        1.25%        1.12%
``charoite_qrd``   56      896          2.89%        2.24%
=================  ======  ===========  ===========  ==========

The top sets the size of a group. Its plan needs 46 groups for reach (below)
and the added groups take 114 cells more, 896 in all against the 930 that 3%
of its placed cells allows. Groups of 18 cells on the top's former 24 um
lattice needed 49 groups for reach, and the same additions took the placed
top to 3.22%. The partition's count is set by the 1% floor instead.

Placement
~~~~~~~~~

Every placed logic cell of a level, fillers, taps, tie cells and the spares
aside, has a spare of every kind of its own level within 30 um, measured
between cell centres as a Manhattan distance. The plan keeps 1 um of that for
the legalization of the spares with the other cells and 0.054 um for its
sampling of every other row site. In a group of three rows the farthest kind
lies 1.57 um from the group's centre in the partition and 1.32 um at the top,
so a group's centre must lie within 27.38 um or 27.63 um of every row site.

The groups stand on a lattice of rows p apart, with groups 2p apart in a row
and every other row shifted by p. The diamonds of radius p around the lattice
points cover the plane, so p may be at most that bound. A point is moved to
the nearest free place that takes the whole group within the slack that the
pitch leaves (the bound less p, at most half a pitch), or dropped where there
is none, as on a macro. The lattice stands only where the row area is at
least a pitch wide both ways. The planner then adds groups for the row sites
still out of reach, lowest site first, each where it reaches the whole width
of the strip at that site and as many other such sites as it can. In a
column, strip or channel w wide that puts stations on the centre line, twice
the bound less w apart.

The top's pitch is 27 um, which leaves 0.63 um to move a point, so its
lattice keeps no point and the planner's stations make up all 46 groups.

======================  ===========  ======  ===============
Top area                Row width    Plan    Added groups
======================  ===========  ======  ===============
West strip              13.88 to     20      10
                        84.19 um
Horizontal channel      7.56 um      11
Vertical channel        7.94 um      7
East strip              15.23 um     8
======================  ===========  ======  ===============

A fix of release 1.1's size, 138 cells with its buffers, takes its spares
from about nine groups, so it gathers them over a distance that depends on
where it lies. Counted on trial layouts of release 1.2, where any spare may
stand in for any kind, that distance is 48 um from the centre of the
partition's update array, 114 um from the register block's south-west
corner, 167 um from the ``out_advance`` channel station and 206 um from a
result station in the east strip, and two to three times as far where each
kind must come from its own spares. A fix at a station of a strip or channel
must allow for those wires and their buffers.

The partition's pitch is set by the 1% floor. Reach alone would allow a pitch
of 24 um, which gives 39 groups, or 0.77% of the final layout of release 1.1,
and 18 um gives 53 groups, or 1.04%. At 16 um the lattice gives 60 groups, 15
of them moved off taps, SRAM halos or the core's edge, and no group is added.

The placer keeps every cell that is not a member of a placement region out of
it, so a spare that the plan puts inside a region joins that region's group
when the placement run creates it. At the top, groups g001, g002, g004, g006
and g007 of the plan lie in the register block's region and g028 in the tone
counter's. Pushed out of its region, a group would leave the register block's
cells at the south edge up to 55 um from a spare.

Added groups
~~~~~~~~~~~~

Both changes of the top so far fell at the register block
(``u_register_block``), the register front end (``u_register_front_end``)
and the ingress unpacker (``u_ingress_unpacker``). The metal-only ECO of
release 1.3 also had to move a ``clk`` spare flop onto the ``reg_clk`` tree
and to gather six buffers for hold from groups up to 60.5 um away. After the
top's last legalization, ``flow/common/spares_lock.tcl`` writes the legal
placement, and ``scripts/spare_plan.py`` adds groups on its free sites for the
rules below and writes the top's whole table, ``spares_placed.tsv``. The cells
are created on those sites in the orientation of their rows. A group stands
wholly inside or outside a region, and one inside joins the region's group.

======================  ==================================  ======================  ==================
Rule                    Cells served                        Added group             Need
======================  ==================================  ======================  ==================
Dense                   every logic cell of the three       a group of the mix      two of every kind
                        blocks above
Register clock flops    every flop of the front end         two ``SDFHx1`` on       two
                                                            ``reg_clk``, a tie
Hold delay              every input port buffer of          two ``HB4xp67``, a tie  two
                        ``reg_req``, ``reg_we``,
                        ``reg_addr`` and ``reg_wdata``
======================  ==================================  ======================  ==================

Each need is counted within 30 um, and planned within 29 um, because the
cells served may still move in the tree's and the hold ECO's legalizations.
Each group goes where it takes in the most of the shortfall within reach of
the lowest cell still short. In the layouts built from commit a3d4602 the
top gains these ten groups, all in the west strip:

=============  ====================  ==============================================
Groups         Cells                 Place
=============  ====================  ==============================================
g047, g048     mix                   register block's region, at (9, 25) and
                                     (35, 47) um
g049 to g052   mix                   the ingress column at the west edge, beside the
                                     unpacker, from y = 140 to 240 um
g053, g054     four ``reg_clk``      among the front end's flops, at (16, 23) and
               flops                 (43, 31) um
g055, g056     four ``HB4xp67``      by the port buffers, at (22, 48) and (65, 50) um
=============  ====================  ==============================================

The port buffers of the register port stand along the north edge of the
register block's region (y = 49.7 to 50.1 um), 50 um from their pins, because
the placer keeps every cell that is not a member out of the region. Both
delay groups stand beside that row.

Two ``HB4xp67`` give the hold delay of one bit. In release 1.3, hold from
``reg_wdata[2]`` into ``held_data[2]`` missed by 96.9 ps at SS through the
port buffer alone. Five more buffers gave +14.3 ps at SS and +6.8 ps at FF,
and a sixth +17.6 ps at FF (run record *Metal-only ECO of release 1.3*), so
each buffer with its wire added about 22.2 ps at SS and 10.8 ps at FF. Beyond
the port buffer the path needed 97 ps at SS and 47 ps at FF, or 109 ps and
59 ps with the top's 12 ps hold margin. An ``HB4xp67`` delays 56 to 74 ps at
SS and 32 to 37 ps at FF at 10 ps input slew and 0.72 fF load, so two give 112
to 147 ps and 63 to 74 ps, over a short wire.

Ties and protection
~~~~~~~~~~~~~~~~~~~

Each group's tie cell drives one net, ``spare_gNNN_tie_net``, which carries
every input of the group's cells and nothing else. No output of a spare is
connected.

The logic spares, the delay cells, their tie cells and the tie nets are
``dont_touch``, so repair, resizing and buffer removal leave them as they
are. The spare flops are not, because the tree builder must connect them and
a ``dont_touch`` flop stops it. Repair still never resizes or removes them,
since every sequential cell is ``dont_use`` in repair. Right after the
placement run's last legalization, and at the top after the added groups,
every spare is FIXED, so the tree, routing, fill and the top's hold ECO place
their cells around the spares and never count a spare's sites as free, and
reach is measured on the legalized positions. The hold ECO cannot use a spare
either, because no timing path runs through a tied input.

The same step puts each of the revision field's unused tie cells against the
cell that drives its bit, in one row, moving the pair along the row or to a
near row inside the register block's region until both fit, and fixes both.

Spare flops
~~~~~~~~~~~

A flop of the mix has its ``CLK`` on the level's core clock ``clk``, and the
four flops of g053 and g054 have theirs on ``reg_clk``. The tree builder
buffers each like any other register. A flop's ``D``, ``SI`` and ``SE`` are
tied low and it belongs to no scan chain, so shift and the chains are
unchanged. A metal-only change that uses the flop moves ``D`` from the tie net
to its logic. To scan it, the change also moves ``SE`` to the nearest
``scan_en`` net and splices it into a chain, with ``SI`` taken from the chain
and the next flop's ``SI`` from the spare's output, all in metal. A splice
stays inside the run of the flop's own clock, ahead of the lockup that ends
that run. A fix in the register front end takes a ``reg_clk`` flop, and no
clock pin moves between trees. The revision field's tie cells are a separate
case (*Charoite-QRD interface*, section Revision field).

Release 1.3, whose top had no ``reg_clk`` spare, moved the ``CLK`` of g007's
spare flop in metal onto the leaf of the held-data clock that
``held_data[1]`` uses (*Metal-only ECO of release 1.3*). Its two flops joined
the chains of the fewest top flops, each ahead of the nearest flop of its own
clock's run.

Spare checks
~~~~~~~~~~~~

``scripts/check_spares.py`` (``make check-spares``) reads the placed and final
DEFs of both levels, the top's final after its hold ECO, with the level's
table (the plan's in the partition, ``spares_placed.tsv`` at the top), and
fails on any of the following. Given an ECO's list of spares in use
(``--used``), it lets those leave their tie net and reports the reach of the
others without holding it to the rule.

=====================  ====================================================
Target                 Rule
=====================  ====================================================
Count and mix          every cell of the table present as that cell, no
                       other cell named ``spare_``, and every group of the
                       table with the level's mix, or with the cells of one
                       added rule, and one tie cell
Share                  1% to 3% of the logic cells, the spares among them
Reach                  for each kind, at most 30 um from every placed logic
                       cell's centre to the centre of the nearest spare of
                       the kind
Dense reach            for each kind, at most 30 um from every logic cell of
                       the three blocks to the second nearest spare of the
                       kind
Register clock flops   at most 30 um from every flop of the front end to the
                       second nearest ``reg_clk`` spare flop
Hold delay             at most 30 um from every input port buffer of the
                       register port to the second nearest delay cell
Clocks                 every spare flop's ``CLK`` traced through buffers and
                       clock gates to the port that the table names
Ties                   every input on its own group's tie net, which reaches
                       nothing else
Outputs                no spare output drives anything
DEF                    every component and net that the DEF declares is read
=====================  ====================================================

The layouts built from commit a3d4602 read as follows. Reach and the
second reach are the worst over all kinds.

===================================  ==========  ==========  ==========  ==========
Figure                               Partition,  Partition,  Top,        Top,
                                     placed      final       placed      final
===================================  ==========  ==========  ==========  ==========
Reach                                25.41 um    25.87 um    28.78 um    28.97 um
Dense reach, second nearest                                  28.38 um    28.38 um
``reg_clk`` flops, second nearest                            28.57 um    28.57 um
Delay cells, second nearest                                  17.87 um    21.11 um
Spare flops on ``clk``, ``reg_clk``  60, none    60, none    52, 4       52, 4
===================================  ==========  ==========  ==========  ==========

In the final top the four ``reg_clk`` flops share the leaf net
``clknet_leaf_0_reg_clk``. The register port has 15 input port buffers, on
ten of the 12 ``reg_addr`` bits, ``reg_req``, ``reg_we`` and three
``reg_wdata`` bits, and its other inputs drive no logic. Of those buffers g055
has 10 within 30 um, the nearest at 16.2 um, and g056 has 5, the nearest at
0.4 um.

``make check-spares-fault`` runs the check on the placed partition with group
g010 left out as read, and on the placed top with the ten added groups left
out, and passes only if the first fails on that group's missing cells and
the second on the dense, register clock flop and hold delay rules. Without
g010 the check finds its 18 cells missing and all 16 kinds beyond 30 um.
Without the added groups the second nearest spare of every kind but the
buffer lies 51.6 to 53.3 um from cells of the unpacker. ``make spare-maps``
writes the hand-off's spare maps, ``LEVEL.spares.csv``, with each spare's
cell, kind, position in um, orientation, group, tie net and clock net.

Checks
------

``scripts/check_floorplan.py`` (``make check-floorplan``) reads the placed DEF
of each level with the flow's settings and fails on any of the following.

==============================  ==============================================
Target                          Rule
==============================  ==============================================
Outline                         die equal to ``outline.tcl``; top at 2:1
Utilization                     partition 60% to 75% of the core (cells, taps,
                                SRAMs); top under 75% of the core outside the
                                partitions
Halos                           no cell within 1.08 um of a macro, no macro
                                overlap
Pin sides                       every port on its edge, bands level across the
                                partition, band A above band B, clock within
                                2 um of the inner edge's middle
Macro orientation               SRAM pairs R0 and MY, back to back, on the
                                outer edge, columns at least 15.1 um; P0 and
                                P2 in R0, P1 and P3 in MX, channels at most
                                12 um, clock pin in the vertical channel,
                                channel buffer SRAMs in the west strip
Routing layers                  the flow's signal layers, wires and pins no
                                higher than the sign-off limit (M6 in a
                                partition, M7 at the top), supply no higher
                                than M6 and M9
Scan                            no plain flop left, every ``SE`` of a scan
                                flop or clock gate reached from ``scan_en``
                                through buffers and an even number of
                                inverters
==============================  ==============================================

At commit 3f91c7a the check passed at both levels, with 64.8% in the
partition and 44.1% at the top. Taps are judged by ``signoff run --early`` on
the same DEF, which also passed at both levels at that commit.
