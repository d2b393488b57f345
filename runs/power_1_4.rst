Power measures of release 1.4
=============================

Release 1.4 takes the measures of the run record *Where the power goes* on
new base layers of both levels (*Charoite-QRD specification*, section Power
management). Each measure was judged by sign-off's power check run alone on a
routed layout of both levels, with its own output folder, as below. Figures
are at TT on the workload, in mW. Every figure of a level with SRAMs rests on
the kit's one typical SRAM view and is an estimate.

Runs
----

====================  =========================================================
Run                   Layouts
====================  =========================================================
base                  the 1.4 base, commit a3d4602 (run record *Where the
                      power goes*, section Release 1.4 base)
gates-1               SRAM clock gates and gates on the valid of the free
                      registers, the partition's input register among them
                      (working tree on commit f3962eb)
gates-2               as gates-1 with the engine stage gates and without the
                      input register's gate (the RTL of commit 9c4d24a)
final                 all measures with the Vt recovery, the layouts of commit
                      0365493 (full sign-off runs of both levels)
====================  =========================================================

Each run built both levels with ``make route-partition views-partition
route-top eco-top`` in a folder of its own under ``/var/cache/charoite/build``
(``m1`` and ``m2``) and ran::

    signoff run signoff/qrd_partition.toml --only power --out OUT/so_part -j 4
    signoff run signoff/charoite_qrd_eco.toml --only power --out OUT/so_top -j 4

The top's power-only run counts the partitions at nothing, as in the run
record *Where the power goes*, so the block figure of those runs is the top's
run plus four times the partition's. The final column comes from the whole
sign-off runs of both levels in ``/var/cache/charoite/build/m11``, one level
at a time with ``--record``, where the top counts each partition at its own
run's power.

=============================  ========  ========  ========  ========
Figure                         base      gates-1   gates-2   final
=============================  ========  ========  ========  ========
Partition power                80.300    56.897    47.805    47.032
Partition SRAMs                42.994    20.248    20.259    20.259
Partition logic                37.306    36.649    27.546    26.773
Partition clock                6.809     6.480     5.150     5.137
Top, partitions apart          57.761    not run   31.800    32.138
Top SRAMs                      43.097    not run   20.345    20.328
Top logic                      14.664    not run   11.455    11.810
Top clock                      4.793     not run   3.952     4.469
Block                          378.962   not run   223.020   220.264
=============================  ========  ========  ========  ========

Measure 1, SRAM clock gates
---------------------------

Each SRAM's view charges 1.345 pJ on every edge of its clock pin, and the
gated pin now toggles only in the 12.0% of cycles in which the SRAM is read
or written. The SRAM rows of the partition fell from 42.994 to 20.248 mW
(22.746 mW) and those of the top from 43.097 to 20.345 mW (22.752 mW), 113.7
mW for the block's 40 SRAMs. This part is what the kit's view charges to the
SRAM clock pins, and a memory that stops its own clock when disabled would
not draw it, so it is not a saving in silicon.

The rest is the tree, the gates and their wiring. In the base the eight
BUFx12f leaf buffers that drove the partition's SRAM clock pins drew 0.175
mW. In gates-2 the same pins are driven by a BUFx12f behind each ICGx8DC
gate, which draw 0.021 mW, and the gates 0.015 mW, so this part saves about
0.14 mW a level (0.7 mW for the block). The tree above the gates was not
separated from the other measures' changes.

Measure 2, gates on the valid of free registers
-----------------------------------------------

The gates of measure 2 and the SRAM gates were judged together (gates-1).
Partition logic fell by 0.657 mW and its clock by 0.329 mW, against the
estimate of 0.76 mW for the 542 flops. At the top, measures 1 and 2 gave
3.209 mW of logic together with measure 3's RTL in gates-2 (measure 3 is
inside the partition only), against 2.55 mW estimated for the 2,009 flops.
The partition's input register was gated in gates-1 and not in gates-2: its
enable came from the port ``in_valid``, and the routed partition missed
setup at SS by 72.0 ps at that gate::

    Startpoint: in_valid (input port clocked by clk)
    Endpoint: u_input_gate.u_cell (rising clock gating-check end-point clocked by clk)
     583.0  911.9 ^ input external delay
     138.8  971.8   clock network delay (propagated)
           -72.0   slack (VIOLATED)

Measure 3, engine stages
------------------------

The share of cycles in which each stage holds a used value was measured on
the workload before the RTL changed (*Charoite-QRD specification*, section
Power management, Engine stages), and 49 gates a partition now hold 4,697
stage flops. From gates-1 to gates-2 the partition's logic fell from 36.649
to 27.546 mW (9.103 mW) and its clock from 6.480 to 5.150 mW, against an
estimate of 3.2 to 4.6 mW from the flops' clock pins alone. The rest is the
logic behind the stages, whose operands now hold still in the cycles without
an issue. In gates-2, 97.4% of the partition's flops are behind a gate, and
the update lanes draw 10.748 mW (12.648 mW in release 1.3), the reflector
3.432 mW (7.185) and the norm unit 2.825 mW (4.265).

Measure 4, Vt recovery
----------------------

The stage's derivation and figures are in *Layout flow*, section Vt
recovery. On the final layouts it kept 44,747 L to R and 7,092 SL to L swaps
in the partition and 34,854 and 801 at the top, and put back 1,189 and 274.
With the workload's state probabilities (``make power-report``) the
partition's logic leaks 0.939 mW at SS (1.479 mW in the 1.4 base), and its
leakage at TT fell from 1.244 mW in gates-2 to 1.153 mW, 0.091 mW. The top's
logic leaks 0.191 mW at SS, so the block's logic leaks 3.947 mW at SS against
the target of 4.8 mW (``make check-leakage``; 6.665 mW in the 1.4 base).

Two trials failed first and were recorded in the run table. With the
routing's 8 ps margin, sign-off read one partition path at -4.9 ps at SS
where the flow read +8.0 ps (run vt-1), so the stage now keeps 16 ps. With
the top's recovery ahead of its hold ECO, the ECO's repair buffered nets
whose drivers had become R cells and took the top to -149.2 ps at SS, so the
top's recovery now follows its ECO. The stage also holds swapped drivers to
95% of the kit's slew limit; the two scan enable pins that sign-off read at
320.2 and 320.0 ps against 320 ps lie behind a BUFx12f of the routing that the
stage does not swap, and are open.

Measure 5, clock tree and hold cells
------------------------------------

The partition's tree options were judged at the clock tree stage (run record
*Clock tree power*). An aim of 40 ps with a 56 um wire bound took 0.38 mW
off the tree there, but once routed with the gates of this release a leaf
buffer read 69.9 ps at SS, and the options went back. A scan order by leaf
clock could save at most 1,448 shift hold cells (about 0.04 mW a partition)
and was not taken.

At the top the gates of this release took clock pins over the 60 ps that
``make clock-slew`` holds at SS. The cause was the wire and load that a weak
ICGx1 gate drives into its gate buffer: the register front end's gate read
71.1 to 71.5 ps at its output into a BUFx12f 7 um away. The trials, each on
the routed top with the checks of both levels:

==============================================  ========  ===========  ======  =============
Top tree repair                                 Slew SS   Latest sink  Skew    Spare reach
==============================================  ========  ===========  ======  =============
aim 35 ps, BUFx12f gate buffers (gates-2)       66.9 ps   584.1 ps     64.7    not run
aim 30 ps (tree-1)                              72.8 ps   not run      --      30.10 um
5 rounds, repeaters, BUFx6f (tree-2)            60.9 ps   718.8 ps     161.6   28.84 um
aim 35 ps, BUFx12f, with Vt                     71.5 ps   571.9 ps     65.6    32.83 um
aim 35 ps, BUFx6f gate buffers (kept)           58.9 ps   574.6 ps     71.0    31.86 um
==============================================  ========  ===========  ======  =============

Repeaters on the far loads of the largest buffers kept the slew near the
limit but took the strips' sinks past the 650 ps cap, so the kept repair is
the stock one with BUFx6f gate buffers, whose input loads a weak gate half as
much. The spare reach of the last column is the reg_clk spare flops' rule on
the final top, which the placement decides; it stands open (section Not
met).

Not met
-------

The sign-off runs of the final layouts ended:

* ``qrd_partition``: SIGNOFF OPEN, 27 checks passed, its three power goals
  among them (47.032, 26.773 and 5.137 mW); open ``electrical``, where two
  scan enable pins of lane 0 read 320.2 and 320.0 ps at SS against the kit's
  320 ps limit, behind a BUFx12f of the routing with 65 loads; peak memory
  19.0 GiB over 47.0 minutes.
* ``charoite_qrd``: SIGNOFF FAIL, 28 checks passed; ``goals`` failed on
  ``clock_power_mw``, 4.469 mW against 4.2 mW, and ``levels`` is open since
  the partition's run is OPEN. The block's 220.264 mW and the top's logic,
  11.810 mW, meet their goals; peak memory 18.2 GiB over 66.8 minutes.

Both levels' other checks passed, and so did the project's own checks on the
same layouts: the scan shift of all eight chains, the four-state reset runs,
flat timing (0.0 ps setup at SS through four scan lockups that borrow, +14.8
ps hold at FF), the clock report (every sink within 574.6 ps, skew 71.0 ps),
the clock slew (58.9 ps at SS), the bus cycles, IR drop, the SLVT share (8.6%
over the block), the leakage and the hand-off views. The spare check of the
final top passes only with the open row ``spares_top_final``: one front-end
flop lies 31.86 um from its second ``reg_clk`` spare against 30 um.

The top's clock power stands open with its best figure. Its tree draws
2.912 mW in 512 cells above every gate and 1.452 mW in 960 below one (3.776
and 0.934 mW in the 1.4 base), and the gates 0.105 mW. The gates-2 top
reached 3.952 mW with the stock repair, but missed the clock slew at SS, and
each repair tried for the slew put power back into the tree. A tree that
meets both needs the strip branches shortened where the new gates sit, which
was not tried.

Not measured
------------

Measure 1's saving in the tree above the gates, and measures 1 and 2 apart
at the top, were not measured by runs of their own; a layout with the SRAM
gates alone stopped at the top's spare plan, whose share came to 3.03%
against 3%. Glitch power is left out, as in sign-off. The SRAM figures rest
on the kit's one typical view.
