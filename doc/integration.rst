Charoite-QRD integration
========================

``charoite_qrd`` is delivered as a hard block for the modem SoC, which places
two instances of it. Each instance is a closed layout with its own clock
trees, reset synchronizers, supply grid on M7 to M9 and eight scan chains, and
the SoC connects to it only at its pins. Ports, registers and transfer rules
are given in *Charoite-QRD interface*, and the arithmetic in *Charoite-QRD
specification*.

The views are written by ``make handoff`` into ``build/handoff/`` from the
routed layouts of both levels. They are the views of release 1.1, whose top is
a functional ECO of the routed top of release 1.0 and whose partition is that
of release 1.0. Figures read from the views come from the hand-off run of
release 1.1 at commit 0a1eedc (run record *Third hand-off views*). Figures of
the layout flow, the clock report and the sign-off run come from the final
layouts of release 1.0 at commit a04528a (the partition, and the top after its
hold ECO), which release 1.1 keeps except where section Release 1.1 says
otherwise. Lengths are in um from the lower left corner of the block in R0,
and times in ps.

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
but the block gives none of it away.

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
1.1 it is 488.0 ps and 540.6 ps. The Liberty views carry the clock tree
as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs at the ``clk``
pin.

======  =====================  =====================
Corner  ``clk`` min tree path  ``clk`` max tree path
======  =====================  =====================
SS      426.6 to 459.0         507.9 to 540.0
TT      327.0 to 348.2         384.9 to 405.6
FF      269.7 to 283.7         316.0 to 329.6
======  =====================  =====================

The figures are the rising arcs, over the clock slew of the tables (0 to
301.8 ps at SS).

The arrivals in each partition are the late arrivals at SS with the
constraints' derates, from ``make clock-report`` on the final layouts of
release 1.0 at commit a04528a (flat, both levels' parasitics, the top after
its hold ECO). Release 1.1 keeps this tree and adds the new flop to its top
sinks.
The root column gives the arrival at the input of the partition's first clock
buffer, just inside its clock pin.

=================  =====  ======  =====  =====  =====
Sinks              Root   Count   Min    Mean   Max
=================  =====  ======  =====  =====  =====
``u_partition_0``  242.3  15,388  502.4  527.1  555.9
``u_partition_1``  242.2  15,388  502.4  527.0  555.8
``u_partition_2``  236.5  15,388  494.3  519.0  547.7
``u_partition_3``  237.2  15,388  495.3  519.9  548.7
west strip                6,691   502.7  529.7  547.5
east strip                4,974   502.8  526.7  543.5
channels                  21      514.4  523.1  534.2
all sinks                 73,238  494.3  524.1  555.9
=================  =====  ======  =====  =====  =====

The skew over all sinks is 61.6 ps, and every sink is reached within the
specification's 650 ps. The partitions' pins lie inside the block, and their
rows serve the buses between partitions, which the SoC does not see.

At the port registers, the table gives the late arrival at the clock pin of
the register or clock gate behind each port group, the latest of the group,
from the hand-off run of release 1.1 on the routed top with the partitions'
views. No figure differs from release 1.0 by more than 0.5 ps.

==================================================================  =====  =====  =====
Port group                                                          SS     TT     FF
==================================================================  =====  =====  =====
``ingress_data``, ``ingress_exponent``, ``ingress_last``            517.7  393.3  322.9
``ingress_valid``, ``ingress_first``, ``ingress_start``             502.1  383.9  257.7
``ingress_ready``                                                   502.1  383.9  315.8
``egress_data``                                                     500.2  383.7  317.8
``egress_valid``, ``egress_first``, ``egress_last``, lane valids    498.5  382.7  317.2
``egress_ready``                                                    508.5  384.8  304.5
``reg_addr``, ``reg_wdata``, ``reg_we``                             589.9  428.6  334.5
``reg_req``                                                         445.8  324.4  253.2
``reg_ack``, ``reg_rdata``                                          603.0  439.4  343.9
==================================================================  =====  =====  =====

The latest paths of ``ingress_valid`` and ``ingress_start`` end at the enable
of an ingress clock gate at every corner, and that of ``ingress_first`` does
so at FF, while at SS and TT it ends at a register. A clock gate sits on a
shorter clock branch than the registers, so the row of the three flags drops
at FF. The latest path of ``egress_ready`` ends at a register at every
corner.

Port budgets
------------

Every functional port is timed against one of the two clocks, with the
specification's 25 ps setup and 8 ps hold uncertainty and 5% early and late
derates. The outside figures are the delays that the SoC may take, counted
from the mean clock arrival, and every minimum is 0 ps. Inputs are driven by
``BUFx4f_ASAP7_75t_L`` in the constraints.

The functional mode (``func``) holds ``scan_en``, ``scan_mode`` and
``scan_in`` low.

====================================================  ===  =======  ================  ===========  =====
Ports                                                 Dir  Clock    Outside max       Outside min  Load
====================================================  ===  =======  ================  ===========  =====
``ingress_*`` but ``ingress_ready``                   in   clk      300               0
``ingress_ready``                                     out  clk      300               0            4 fF
``egress_ready``                                      in   clk      420               0
``egress_*`` but ``egress_ready``                     out  clk      420               0            12 fF
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  in   reg_clk  1,600             0
``reg_ack``, ``reg_rdata``                            out  reg_clk  1,600             0            8 fF
``scan_out``                                          out  clk      no setup check    0            4 fF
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
================================  ==================  ==============================================

Each Liberty view is written in a session with only its own corner loaded and
from the functional constraints without their driving cells, so that no
corner takes another's delays and no arc carries the driver of the clock pin.
ASAP7 has one set of extraction rules, so the three SPEF files of a level hold
the same parasitics. The views were read back into the timer beside the routed
top at each corner, and the setup, hold and clock-to-output of every
synchronous port agree within 1.3 ps in both releases (run records *Second
hand-off views* and *Third hand-off views*). The view writer leaves out the
arc between two outputs of a cell, which a full adder has from ``CON`` to
``SN``. A port whose latest path runs through
such an arc is therefore optimistic in the view, as ``egress_ready`` was by
6.6 ps at SS on the layouts of commit 1847b84. On the final layouts of
release 1.0 (commit a04528a) its path through the full adder lies 17.6 ps
behind the latest path, which passes no such arc, so the slow view and the
routed top both ask for -168.8 ps. Release 1.1 gives the same figure on both
sides. The pin keeps 68.8 ps of setup margin at the specification's
420 ps outside.

The SRAM ``fakeram_256x128`` has a typical view only, which every corner uses
with a 10% derate. No port path passes through an SRAM, so the port arcs do
not rest on it. The following figures do, and are estimates at SS and FF:

- the ``minimum_period`` arcs of the views (820.7 ps at SS, 592.5 ps at TT
  and 473.5 ps at FF for ``clk`` in release 1.1, against 768.3, 579.0 and
  473.5 ps in release 1.0), which cover the internal paths through the SRAMs;
- the block's internal setup and hold slack at SS and FF;
- the arrival at the SRAMs' clock pins, and the tree delays of the branches
  that drive them;
- power and static drop, with every SRAM counted at 2 mW.
