Where the power goes
====================

The sign-off power check runs the bench's workload (``+test=workload``) on
the final netlist of each level with extracted parasitics at TT, and counts
each partition copy at the top with its own run's power. This record takes
that power apart at both levels, by unit, by cell class, by clock gate and by
the hold paths, and adds the leakage and the setup slack of every cell at SS,
as the basis of the power measures of the next release. No measure was made.

The figures of release 1.3 come from the sign-off folders of its release
run (run record *Release 1.3*), ``qrd_partition`` and ``charoite_qrd_1_3``.
A rebuild by ``make signoff RELEASE=1.3`` on a clean clone of commit 32a6a83
(folders ``build/release_1.3/build/signoff/qrd_partition`` and
``charoite_qrd_1_3``) gave power check figures and instance power tables
identical to them at both levels (``cmp`` on ``power/instances.tsv``, and the
power figures of ``report.json``). The top's run of that rebuild ended
SIGNOFF FAIL on the ``record`` check alone, because the release's own commit
(a66ec11) holds no ``runs/signoff.csv`` row for ``charoite_qrd_1_3``, so it
is not a signed-off run. Commit f079d2b gives later rebuilds the recorded
row, and the rebuild on it gave SIGNOFF PASS at both levels with the same
power figures, 80.300 and 378.928 mW (run record *Release 1.3 rebuilt from
its own commit*). Section Release 1.4 base gives the same figures for the base layouts of
release 1.4. Unless a table says otherwise, figures are in mW and areas in
um2.

``make power-report`` makes every table below from two sign-off output
folders. ``scripts/power_corner.tcl`` reads each level's final netlist with
the extracted parasitics, constraints and libraries of sign-off at SS and the
workload's activity of the same run, and writes the SS power and the worst
setup slack through each cell. ``scripts/power_breakdown.py`` reads the
folder's instance power table, activity, final netlist and the LEF sizes,
and refuses a run whose instance rows and adders do not add up to the
sign-off total within 0.1%. At the top each partition copy is added at its
own run's power, or left out where the top's run counted it at nothing
(section Release 1.4 base). The SS session gave the sign-off run's worst
setup slack at both levels (+12.2 ps in the partition, 0.0 ps at the top,
where the scan lockup latches borrow), so it times the design as sign-off
does.

Sign-off figures
----------------

=========================  =================  ==================
Figure (TT, workload)      ``qrd_partition``  ``charoite_qrd_1_3``
=========================  =================  ==================
Total                      80.300             378.928
Internal                   46.180             34.995
Switching                  16.901             5.629
Leakage                    1.220              1.103
Clock                      6.809              4.943
Sequential                 14.055             6.345
Combinational              16.442             3.367
Macro                      42.994             364.273
Own logic, SRAMs apart     37.306             14.655
SRAMs                      42.994             43.072
Partitions                 --                 321.201 (4 x 80.300)
Workload                   8,913.8 ns         8,913.8 ns
=========================  =================  ==================

The top total is the top's own logic, its eight SRAMs and four partitions at
their own run's power, 14.655 + 43.072 + 4 x 80.300 = 378.928 mW. The macro
figure holds the SRAMs and, at the top, the partitions. Sign-off's internal,
switching and leakage figures leave out the 2 mW that the limits file adds to
each SRAM (16 mW a level), so they sum to 64.300 mW in the partition. Over
the whole block the 40 SRAMs draw 215.0 mW (56.8%), 80 mW of it the fixed
adder, and the logic 163.9 mW, 149.2 mW of it in the partitions.

Each SRAM's Liberty view charges 1.345 pJ on each clock edge whatever its
enable, so 3.23 mW of the 3.36 to 3.40 mW that it gives a macro at 1.2 GHz is
its clock. The 40 SRAMs' clock pins alone draw 129.4 mW, 34.1% of the block.

By cell class
-------------

Clock buffers and inverters are the buffers and inverters that the clock
reaches from its ports and from the gates' outputs. Hold buffers and delay
cells are the cells that a hold repair named ``hold*`` and every other delay
cell (``HB*``) off the clock. Spare cells are the ``spare_*`` groups, whose
flops are clocked.

============================  =====================================  =====================================
Class                         ``qrd_partition``                      ``charoite_qrd_1_3``
                              cells, area, leakage, total            cells, area, leakage, total
============================  =====================================  =====================================
SRAMs                         8, 11,235.8, 1.031, 42.994             8, 11,235.8, 1.031, 43.072
Scan flops and latches        15,380, 5,611.0, 0.049, 13.965         11,742, 4,277.8, 0.034, 6.272
Other logic, L                58,336, 5,510.9, 0.037, 10.864         16,412, 1,377.1, 0.011, 2.741
Clock buffers and inverters   1,513, 282.2, 0.006, 6.594             1,507, 280.5, 0.006, 4.858
Other logic, SL               10,936, 1,051.3, 0.091, 5.218          886, 96.1, 0.016, 0.106
Hold buffers and delay cells  8,583, 535.0, 0.003, 0.359             7,777, 553.5, 0.003, 0.519
Clock gates                   252, 66.1, 0.001, 0.215                160, 42.0, 0.000, 0.085
Spare cells                   1,080, 134.7, 0.001, 0.091             882, 110.0, 0.001, 0.073
Fill and taps                 394,003, 11,106.4, 0, 0                595,581, 17,176.9, 0, 0
Partitions                    --                                     4, 149,218.3, --, 321.201
============================  =====================================  =====================================

No cell of either level is of the R flavour, since the flow loads only the L
and SL libraries. In the partition the SL cells are 11.6% of the cells and
draw 52% of the leakage of its logic at TT.

By unit
-------

A cell with a name from the RTL hierarchy belongs to its unit. Any other cell
takes the unit of the nearest named cells that it drives, or failing that of
those that drive it, so buffers and hold cells count with the registers they
feed. The clock tree stands apart. The partition's engine is split one level
down.

=========================  =======  ========  =======  ======  ======
``qrd_partition`` unit     Cells    Area      Leakage  Logic   SRAMs
=========================  =======  ========  =======  ======  ======
``u_result_store``         11,122   13,167.5  1.047    1.576   42.994
``u_engine.u_update``      26,374   3,123.9   0.072    12.648
``u_engine.u_reflector``   23,500   2,786.7   0.041    7.185
Clock tree                 1,513    282.2     0.006    6.594
``u_engine.u_norm``        11,041   1,311.0   0.015    4.265
``u_engine.g_store``       10,324   1,823.9   0.016    2.348
``u_output_engine``        1,934    210.5     0.004    0.774
``u_engine.u_sequencer``   1,011    184.5     0.002    0.604
``u_input_buffer``         2,772    554.1     0.006    0.461
``u_feedthrough``          917      108.4     0.005    0.441
``u_engine.g_column``      4,369    717.2     0.005    0.310
Spare cells                1,080    134.7     0.001    0.091
``u_engine.u_exponent``    131      22.5      0.000    0.008
=========================  =======  ========  =======  ======  ======

=========================  =======  ========  =======  ======  ======
``charoite_qrd_1_3`` unit  Cells    Area      Leakage  Logic   SRAMs
=========================  =======  ========  =======  ======  ======
``u_channel_buffer``       2,826    11,549.8  1.034    1.521   43.072
Clock tree                 1,507    280.5     0.006    4.858
``u_result_merge``         16,198   2,673.6   0.023    4.469
``u_distribution``         4,595    793.8     0.006    2.668
``u_ingress_unpacker``     2,359    339.4     0.003    0.408
``u_exponent_store``       9,408    1,994.3   0.023    0.253
``u_register_block``       654      93.6      0.001    0.211
``u_quad_scheduler``       430      68.9      0.001    0.149
Spare cells                882      110.0     0.001    0.073
``u_reset_control``        78       12.2      0.000    0.027
``u_register_front_end``   437      56.7      0.003    0.019
=========================  =======  ========  =======  ======  ======

The update lanes are the largest logic unit at 12.6 mW a partition, 50.6 mW
in the block. The engine runs one tone every 32 cycles, and each partition
took 320 tones in the 10,700 cycles of the workload, so the engine was busy
in 95.7% of them (the workload's log). The D pins of the lanes' registers
toggle 0.37 times a cycle on average, those of the reflector 0.18 and of the
norm unit 0.26.

Clock gating
------------

Spare flops left out, 9,882 of the partition's 15,380 flops and latches
(64.3%) are behind a clock gate, and at the top 9,391 of 11,679 on ``clk``
(80.4%) and 51 of 63 on ``reg_clk`` (81.0%). The gated flops draw 0.23 to
0.26 mW a thousand and the ungated ones 1.7 to 2.1 mW a thousand, so the 5,498
ungated flops of the partition draw 11.714 mW, 84% of its flop power. The
share enabled is the gated clock's toggle rate against the clock's, weighted
by the flops under each gate.

=====================================================================  =====  ======  =======
Gate (``qrd_partition``)                                               Gates  Flops   Enabled
=====================================================================  =====  ======  =======
``u_result_store.g_column[*].u_queue.g_entry[*].u_gate``               16     2,176   3.3%
``u_engine.g_column[*].u_field.g_chain.u_gate``                        4      1,376   6.2%
``u_input_buffer.g_tone[*].g_row[*].u_gate``                           8      1,024   1.8%
``u_result_store.g_tag[*].u_gate``                                     128    896     0.3%
``u_engine.g_store[*].u_store.g_step1[*].u_col.g_chain.u_gate``        3      800     6.2%
``u_engine.g_store[*].u_store.g_word[*].u_gate``                       4      512     12.4%
``u_engine.g_store[*].u_store.g_step2[*].u_col.g_chain.u_gate``        2      480     6.2%
``u_output_engine.u_output_gate``                                      1      139     48.2%
Gates that synthesis inferred (``clockgate$_*``)                       51     333     3.0 to 99.8%
=====================================================================  =====  ======  =======

=====================================================  =====  ======  =======
Gate (``charoite_qrd_1_3``)                            Gates  Flops   Enabled
=====================================================  =====  ======  =======
``u_result_merge.u_fifo.g_entry[*].u_gate``            8      4,156   6.3%
``u_exponent_store.g_row[*].u_gate``                   128    4,099   0.4%
``u_ingress_unpacker.g_entry[*].u_gate``               2      530     12.3%
``u_result_merge.u_egress_gate``                       1      519     100.0%
``u_register_front_end.u_held_gate``                   1      16      16.5%
Gates that synthesis inferred (``clockgate$_*``)       20     122     0.3 to 96.0%
=====================================================  =====  ======  =======

Of the 51 gates that synthesis inferred in the partition, 29 are enabled in
99.8% of the cycles, each over six or seven flops. The egress gate at the top
was enabled in every cycle of the workload.

The flops on an ungated clock, and why the RTL leaves them there:

===========================================================  =====  =====  =================================================================
Registers                                                    Flops  mW     Why ungated
===========================================================  =====  =====  =================================================================
``u_engine.u_update`` lanes and dot trees                    1,794  4.483  pipeline stages written every cycle, with no valid
``u_engine.u_reflector`` phase and vector units              1,922  3.833  as above
``u_engine.u_norm`` sum of squares and root                  984    2.155  as above
``u_result_store`` word masks, write delays, queue pointers  415    0.621  single flags that set and clear alone, and one-cycle delays
``input_data``, ``input_tag``, ``input_valid``               143    0.239  input register, takes the bus every cycle (valid in 12.0%)
``u_feedthrough.ft_out``                                     143    0.239  feedthrough register for the next partition, every cycle
``u_engine.u_sequencer``                                     74     0.110  interval counter, phase copies and write control
``u_output_engine``, ``u_input_buffer`` flags                12     0.018  control state
``scan_lockup_*``                                            7      0.009  lockup latches at the chain ends
``unit_reset_n``                                             4      0.006  reset pipeline, which must follow ``rst_n`` on every edge
``u_distribution`` sram, held, launch and in registers       1,424  2.312  (top) pipeline with no enable, valid in 12.0%
``u_result_merge`` station register and control              306    0.581  (top) station register, every cycle
``u_channel_buffer`` write request registers                 279    0.495  (top) write data, address and enables, every cycle
``u_register_block``                                         134    0.200  (top) counters, read data and the request synchronizer
``u_quad_scheduler``                                         74     0.113  (top) credit counters and read address
``u_exponent_store``                                         45     0.066  (top) read tone, row index and staging
``u_reset_control``, ``u_register_front_end``                25     0.028  (top) reset pipelines and synchronizers on both clocks
``u_ingress_unpacker`` and lockup latches                    13     0.019  (top) control state and chain ends
===========================================================  =====  =====  =================================================================

An ungated flop whose data hardly moves (the result store's, 0.01 toggles a
cycle) still draws 1.5 uW, the cost of its clock pin, against 0.23 uW for a
gated flop of the partition. The clock tree of the partition draws 5.705 mW in its 546 cells above every
gate and 0.889 mW in the 967 below one. At the top the same parts draw 3.994
and 0.865 mW.

Hold padding
------------

Every hold repair of the flow (the router's, the shift hold stage and the
top's hold ECO) names its buffers ``hold*``, so a cell's stage cannot be told
from its name. Each cell is counted by where its chain of buffers ends.

=============================  =======================  =======================
Path ends at                   ``qrd_partition``        ``charoite_qrd_1_3``
                               cells, area, total       cells, area, total
=============================  =======================  =======================
Scan input (shift)             5,906, 351.8, 0.161      3,028, 215.9, 0.045
Flop or latch D (functional)   1,772, 111.8, 0.122      3,037, 218.2, 0.288
Logic on a functional path     172, 10.6, 0.004         1,438, 101.5, 0.132
SRAM input                     733, 60.8, 0.072         250, 16.5, 0.053
Partition input, output port   --                       24, 1.4, 0.002
All                            8,583, 535.0, 0.359      7,777, 553.5, 0.519
=============================  =======================  =======================

Of these, 8,434 cells of the partition and 7,398 of the top carry a hold
repair's name, and the rest are delay cells that the other repairs used as
buffers. The shift padding toggles in functional operation too, because each
scan input follows the previous flop's output. Hold padding is 0.4% of the
partition's power, and 4.1% of the standard cell area of the partition and
8.2% of the top's, fill, taps and macros apart.

Leakage at SS
-------------

Leakage of the same netlists at SS (0.63 V, 100 C), with the workload's state
probabilities. The SRAM has only a typical view, so its figure is the TT one
and every SS total here is an estimate.

============================  ====================  ====================
Class                         ``qrd_partition``     ``charoite_qrd_1_3``
                              SS, TT                SS, TT
============================  ====================  ====================
SRAMs (typical view)          1.031, 1.031          1.031, 1.031
Other logic, SL               0.565, 0.091          0.089, 0.016
Scan flops and latches        0.421, 0.049          0.303, 0.034
Other logic, L                0.380, 0.037          0.119, 0.011
Clock buffers and inverters   0.069, 0.006          0.070, 0.006
Hold buffers and delay cells  0.025, 0.003          0.028, 0.003
Spare cells and clock gates   0.019, 0.002          0.014, 0.001
All                           2.510, 1.220          1.655, 1.103
============================  ====================  ====================

The whole block leaks an estimated 11.7 mW at SS (1.655 + 4 x 2.510), of
which 5.2 mW is the SRAMs' typical figure. The logic leaks 6 to 11 times more
at SS than at TT.

Slack headroom
--------------

Worst setup slack at SS through each timed cell (logic, flops, gates and hold
cells), and the leakage that one Vt step up on those cells would save, each
cell's own leakage scaled by the kit's ratio of the two flavours' default
leakage (about 0.1 for SL to L and for L to R).

=====================  ======  =======  ========  ==============  ===============
Level, flavour         Timed   > 50 ps  > 100 ps  Saving > 50 ps  Saving > 100 ps
                                                  TT, SS          TT, SS
=====================  ======  =======  ========  ==============  ===============
Partition, SL to L     11,142  9,135    1,334     0.069, 0.425    0.010, 0.061
Partition, L to R      81,914  78,054   50,895    0.068, 0.650    0.048, 0.453
Top, SL to L           1,150   1,065    956       0.012, 0.070    0.011, 0.062
Top, L to R            35,466  35,378   34,810    0.041, 0.387    0.041, 0.382
=====================  ======  =======  ========  ==============  ===============

SRAM enables
------------

The enables are low when an SRAM is idle. The result store drives ``ce_in``
with a read hit or a queued write, and the channel buffer with a write or a
read of its bank, so each partition SRAM is enabled in 12.0% of the cycles
and writes in 6.0%, and the top's in 10.8 to 13.1% and 5.4 to 6.5%. No SRAM
clock is gated, and since the Liberty view charges the clock whatever the
enable, the low enables save nothing in the sign-off figure.

Recovery plan
-------------

The measures are ranked by the expected saving of the whole block at TT on
the workload (378.9 mW). Every one but the last changes the base layers of at
least one level.

===  ==========================================  ============  ======  ==========  =========  ======
#    Measure                                     Saving (mW)   Timing  Area        Hold       Risk
===  ==========================================  ============  ======  ==========  =========  ======
1    SRAM clock gated by the SRAM's enable       113.8         setup   +40 gates   SRAM pins  model
2    Clock gates on the valid of free registers  5.8           small   +20 gates   none       low
3    Engine stages gated by phase, operand       3.2 to 14     setup   small       none       medium
     isolation in the update lanes
4    Leaner clock tree                           3             skew    none        more       medium
5    Fewer hold buffers                          2.0 at most   setup   -4%         less       medium
6    Vt recovery where slack exceeds 50 ps       0.6 (4.8 SS)  setup   none        gains      low
7    Coarser gating of the inferred gates        under 0.1     none    -116 gates  none       low
8    SRAM enables held low when idle             none
===  ==========================================  ============  ======  ==========  =========  ======

The area column counts clock gates in the block, or a share of the standard
cell area.

1. Each SRAM's clock costs 3.23 mW in its Liberty view, and the 40 SRAMs are
   enabled in 10.8 to 13.1% of the cycles, so a clock gate on each, enabled
   by ``ce_in``, would save 22.8 mW a level. The gate sits in the SRAM
   wrapper with ``scan_en`` as its test enable. The enable comes from flops
   through a few gates and must meet the gate's setup at SS, and the tree
   must be balanced to the gated pins again. The saving rests on the SRAM's
   model: a real memory may already stop its clock when disabled, and then
   little of it is real. It should be settled against a memory view that
   charges the clock by the enable before the RTL changes.
2. A flop on a free clock whose data hardly moves draws about 1.5 uW for its
   clock pin, and one behind a gate enabled in 6% of the cycles 0.23 uW. The
   distribution's 1,424 flops, the 532 of the top's station and write
   registers, and 542 a partition (input register, feedthrough, word masks)
   carry data in about 12% of the cycles, so gating them on their valid saves
   about 1.4 uW a flop. The distribution must keep its zeroed padding lanes,
   so its launch register is enabled by the held or the launch valid. Each
   valid comes from a flop, which leaves the gates' setup easy.
3. The engine's 4,700 ungated flops draw 10.5 mW a partition and the update
   lanes' logic 8.2 mW. With gates by the sequencer's phase and AND gates on
   the lanes' inputs, the idle cycles of the workload alone (4.3%) give 3.2
   mW. If each stage held a live value in only half the cycles, the flops'
   clock pins would give 14 mW. That share was not measured. The AND gates sit
   on the lanes' critical inputs.
4. The trees draw 31.2 mW in the block, most of it in leaf buffers that drive
   flop clock pins, whose load stays. A tenth of it is taken as the saving of
   fewer levels and larger fan-out. The SS clock slew is 57.0 ps against its
   60 ps limit and the skew 99.3 ps against 120 ps, so there is little room.
   Measures 1 and 2 shrink the ungated part of the tree by themselves.
5. Hold padding draws 0.359 mW a partition and 0.519 mW at the top. Most of
   the partition's (5,906 cells) pads shift paths, which a scan order by leaf
   clock would shorten. Useful skew on the functional paths spends setup
   margin, and a new order touches every chain.
6. SL to L on 37,605 cells and L to R on 347,594, each with more than 50 ps of
   setup slack at SS, save 0.6 mW at TT and 4.8 mW at SS (headroom table).
   The R libraries are not in the flow yet. Each swap must be timed again at
   SS, and hold only gains.
7. Of the inferred gates, 29 in each partition are always enabled. A gate
   draws 0.85 uW, so removing or merging them gains almost nothing.
8. The SRAM enables are already low when idle (section SRAM enables).

The SRAM adder of 2 mW a macro (80 mW in the block) is a setting of the
limits file, and no design change reaches it.

Release 1.4 base
----------------

Sign-off's power check was run alone on the base layouts of commit a3d4602,
in the working build::

    signoff run signoff/qrd_partition.toml --only power --out build/signoff/qrd_partition -j 4
    signoff run signoff/charoite_qrd_eco.toml --only power --out build/signoff/charoite_qrd -j 4

The power check passed at both levels, and both runs ended PARTIAL because
no other check ran. The partition's final DEF is the same file as that of
release 1.3 (SHA-256 0f5a5202...72f2), and its run gave the release run's
power figures, instance power table and SS table, so its column repeats the
1.3 one.

The top's run reads no run of the partition, so it counts each partition
copy at its Liberty power alone, which is nothing. Its note says so::

    note: the power of fakeram_256x128, qrd_partition is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The top's 57.761 mW is therefore its own logic and its eight SRAMs. The
generator finds this case from that note together with the figures, whose
instance rows and SRAM adders give 57.761 mW without the partitions, and
gives the block total as the sum of the two runs, 57.761 + 4 x 80.300 =
378.962 mW. A top whose rows match neither sum is refused, as is one whose
note and figures disagree.

A run of the power check alone keeps only ``parasitics/TT.spef``. Sign-off
extracts each layout once, with one set of RC rules for the slow and the
fast corner, and writes the result under each corner's name. The SS, TT and
FF files of the release run are byte-identical, and the partition's TT file
of 1.4 differs from them only in its date line. The SS sessions of the 1.4
base therefore read ``TT.spef``, which is the same extraction, and the
partition's SS table came out byte-identical to that of 1.3.

=========================  =================  ==================
Figure (TT, workload)      ``qrd_partition``  ``charoite_qrd``
=========================  =================  ==================
Total                      80.300             57.761 (no partitions)
Block total, both runs     --                 378.962
Internal                   46.180             34.913
Switching                  16.901             5.726
Leakage                    1.220              1.122
Clock                      6.809              4.793
Sequential                 14.055             6.301
Combinational              16.442             3.570
Macro                      42.994             43.097
Own logic, SRAMs apart     37.306             14.664
SRAMs                      42.994             43.097
Partitions                 --                 321.201 (4 x 80.300)
Leakage at SS              2.510              1.780
Flops behind a gate        9,882 of 15,380    9,388 of 11,680,
                                              52 of 64 (reg_clk)
Hold buffers, power        0.359              0.448
=========================  =================  ==================

Like its total, the top's other sign-off figures hold no partition power,
so its macro figure is its SRAMs alone. Its SS worst setup slack was 0.0
ps, as in 1.3.

The 1.4 top is synthesized from RTL that carries the function of release
1.3, which release 1.3 reached by a metal-only ECO, and it has the new spare
plan (56 groups, 896 spares, 4 ``reg_clk`` spare flops and 4 HB4xp67 delay
cells) and a new placement and routing. Against the 1.3 top:

============================  =====================  =====================
Figure (top)                  ``charoite_qrd_1_3``   ``charoite_qrd`` 1.4
============================  =====================  =====================
Own logic, SRAMs apart        14.655                 14.664
SRAMs                         43.072                 43.097
Clock buffers and inverters   1,507 cells, 4.858     1,708 cells, 4.709
Other logic, L                16,412 cells, 2.741    18,658 cells, 2.806
Other logic, SL               886 cells, 0.106       1,690 cells, 0.315
Scan flops and latches        11,742 cells, 6.272    11,744 cells, 6.221
Hold buffers and delay cells  7,777 cells, 0.519     5,233 cells, 0.448
Spare cells                   882 cells, 0.073       896 cells, 0.081
Leakage at TT, at SS          1.103, 1.655           1.122, 1.780
Block total                   378.928                378.962
============================  =====================  =====================

The top's own logic moved by 0.009 mW, while its parts moved more. The tree
has 201 more cells but draws 0.149 mW less, 3.776 mW above every gate
(against 3.994) and 0.934 mW below one. The SL cells nearly doubled, and
the top's leakage at SS rose by 0.125 mW, 0.107 mW of it in SL logic, which
puts the whole block at an estimated 11.8 mW at SS. Of the hold cells,
2,356 pad scan inputs (3,028 in 1.3), 1,350 flop D pins (3,037), 1,163 logic
on functional paths (1,438), 352 SRAM inputs (250) and 12 output ports.

Commands
--------

Release 1.3::

    make power-report BUILD=BUILD POWER_PARTITION=SIGNOFF/qrd_partition \
      POWER_TOP=SIGNOFF/charoite_qrd_1_3 POWER_PARTITION_LIB=LAYOUT/qrd_partition/qrd_partition_slow.lib
    make power-report-fault BUILD=BUILD POWER_PARTITION=SIGNOFF/qrd_partition \
      POWER_TOP=SIGNOFF/charoite_qrd_1_3

``SIGNOFF`` and ``LAYOUT`` are the release run's ``build/signoff`` and
``build/layout``. The whole target took 30 seconds with four threads, and a
second run into an empty folder wrote the same tables byte for byte.

Release 1.4 base, from the power-only runs above and the working build's
partition views::

    make power-report BUILD=BUILD POWER_PARTITION=build/signoff/qrd_partition \
      POWER_TOP=build/signoff/charoite_qrd POWER_PARTITION_LIB=build/layout/qrd_partition/qrd_partition_slow.lib \
      POWER_PARTITION_LEF=build/layout/qrd_partition/qrd_partition.lef POWER_SPEF_CORNER=TT
    make power-report-fault BUILD=BUILD POWER_PARTITION=build/signoff/qrd_partition \
      POWER_TOP=build/signoff/charoite_qrd POWER_PARTITION_LEF=build/layout/qrd_partition/qrd_partition.lef

A power-only top folder holds no macro views, so the partition's size comes
from ``POWER_PARTITION_LEF``, the LEF that the top's run read (SHA-256
bcba92f9...). ``POWER_SPEF_CORNER`` names the parasitics file that the SS
session reads, SS by default, and the target stops on a folder without it,
as on the power-only runs without ``POWER_SPEF_CORNER=TT``. The target took
32 seconds. With the new generator the 1.3 folders gave the same tables as
before.

``make power-report-fault`` reads the partition's run again with its first
SRAM row taken out of the instance table, and the top's run with the power
of its first SRAM row set to zero, and passes only when the generator
refuses both. On the 1.4 base::

    power breakdown: 1 netlist cells have no power row, such as u_result_store.g_column[0].u_sram.u_ram
    power-report-fault: the tables were refused on an instance table without one SRAM
    power breakdown: instances and adders give 375.560 mW (54.359 mW without the partitions), sign-off 57.761 mW
    power-report-fault: the tables were refused on a top whose SRAM row lost its power

On the 1.3 folders the top's case was refused at 375.540 mW against 378.928
mW.

Release 1.4
-----------

The columns of release 1.4 come from the sign-off runs of the layouts of
commit 0365493 at both levels, in ``/var/cache/charoite/build/m11``, and
``make power-report`` on them (run record *Power measures of release 1.4*).
The partition's run ended SIGNOFF OPEN on two scan enable pins 0.2 ps over
the slew limit, and its power check and goals passed. The top's run ended
SIGNOFF FAIL on its clock power goal alone (4.469 mW against 4.2 mW), with
its levels check open behind the partition's. The top's totals count each
partition at its own run's power, 4 x 47.032 mW.

=========================  ==========  ==========  ==========  ==========
Figure (TT, workload)      Partition   Partition   Top 1.3     Top 1.4
                           1.3         1.4
=========================  ==========  ==========  ==========  ==========
Total                      80.300      47.032      378.928     220.264
Internal                   46.180      16.355      34.995      10.009
Switching                  16.901      13.524      5.629       5.081
Leakage                    1.220       1.153       1.103       1.049
Clock                      6.809       5.137       4.943       4.469
Sequential                 14.055      8.013       6.345       4.123
Combinational              16.442      13.623      3.367       3.219
Own logic, SRAMs apart     37.306      26.773      14.655      11.810
SRAMs                      42.994      20.259      43.072      20.328
=========================  ==========  ==========  ==========  ==========

By class in the partition, with R cells from the Vt recovery:

============================  =====================  =====================
Class                         1.3: cells, total      1.4: cells, total
============================  =====================  =====================
SRAMs                         8, 42.994              8, 20.259
Scan flops and latches        15,380, 13.965         15,434, 7.923
Other logic, L                58,336, 10.864         38,178, 6.599
Clock buffers and inverters   1,513, 6.594           1,832, 4.791
Other logic, R                none                   24,380, 3.394
Other logic, SL               10,936, 5.218          9,109, 3.319
Clock gates                   252, 0.215             334, 0.345
Hold buffers and delay cells  8,583, 0.359           9,157, 0.309
Spare cells                   1,080, 0.091           1,080, 0.092
============================  =====================  =====================

By unit in the partition (logic, mW): the update lanes 12.648 to 10.392,
the reflector 7.185 to 3.360, the clock tree 6.594 to 4.791, the norm unit
4.265 to 2.757, the working store 2.348 to 1.866 and the result store's logic
1.576 to 1.181. Of the partition's 15,434 flops and latches, 15,032 (97.4%)
are behind a gate, against 64.3% in 1.3, and the 402 left on the free clock
draw 0.663 mW (11.714 mW for 5,498 in 1.3): the reset pipelines, the
sequencer's counters and phase copies, the stage enable chains and the input
register. The tree draws 2.290 mW in 269 cells above every gate and 2.501 mW
in 1,563 below one (5.705 and 0.889 in 1.3). The largest gated groups are the
lanes' main stages (16 gates, 1,189 flops, enabled 68.9%, 2.319 mW), the
root (7 gates, 75.1%, 0.825 mW) and the phase stages (6 gates, 24.9%, 0.653
mW). Each SRAM's gated clock runs at 144 MHz (12.0% of the edges) and its
view gives 0.52 to 0.54 mW.

Hold padding in the partition draws 0.309 mW (0.359 in 1.3): 5,934 cells on
shift paths (0.115 mW), 1,860 at flop D pins (0.097), 1,151 at SRAM inputs
(0.093) and 212 into logic.

Leakage at SS in the partition is 1.970 mW, 0.939 mW of it logic (1.479 in
the 1.4 base): SL logic 0.420, L logic 0.225, flops 0.172, the tree 0.076 and
R logic 0.017. The top's logic leaks 0.191 mW at SS, so the block's logic
leaks 3.947 mW (6.665 mW in the 1.4 base), against 4.8 mW.

Slack headroom at SS in the partition: 34,941 L cells and 6,813 SL cells
have more than 50 ps, and one more Vt step on them would save 0.207 and
0.276 mW at SS; above 100 ps only 3,580 L and 31 SL cells remain (0.024 mW),
since the Vt recovery took the rest.

At the top, 11,351 of 11,683 flops on ``clk`` (97.2%) are behind a gate
(80.4% in 1.3), and the tree draws 2.912 mW in 512 cells above every gate and
1.452 mW in 960 below one (3.994 and 0.865 mW in 1.3). The egress register's
gate is enabled in every cycle (519 flops, 0.959 mW) and the egress FIFO's
eight gates in 6.3% (4,156 flops, 1.110 mW). By unit, the result merge draws
4.072 mW, the channel buffer's logic 1.415 mW and the distribution 0.881 mW
(2.668 in 1.3). Hold padding at the top draws 0.506 mW in 7,930 cells,
0.289 mW of it at flop D pins and 0.058 mW on shift paths. Above 100 ps of
setup slack at SS only 551 L cells remain, and one more Vt step on them would
save 0.006 mW at SS.

What is left, ranked by the block's power at TT on the workload:

1. The SRAMs' 2 mW adder of the limits file, 80 mW of the block's 220.3 mW,
   which no design change reaches.
2. The SRAMs' own view, 4.3 mW a level at 12% enabled, and the 40 SRAMs'
   leakage of 1.0 mW a level; both rest on the kit's one typical view.
3. The update lanes, 10.4 mW a partition (41.6 mW in the block), now gated
   by the schedule; what is left is their logic in the cycles they compute.
4. The clock trees, 4.8 mW a partition and 4.4 mW at the top; the top's
   tree misses its goal by 0.27 mW (run record *Power measures of release
   1.4*).
5. The egress register at the top, enabled in every cycle (0.96 mW), and
   the reflector and norm units, 3.4 and 2.8 mW a partition.
6. Hold padding, 0.31 mW a partition and 0.51 mW at the top, and leakage,
   where little headroom is left at SS after the Vt recovery.

Not measured
------------

Glitch power is left out, as in sign-off, since the activity comes from a run
without cell delays. The SS leakage of the SRAMs and the saving of measure 1
rest on the kit's single SRAM view. The savings of measures 2 to 7 are
estimates from the tables here, not runs, and no layout was changed. The
share of cycles in which each engine stage holds a live value was not
measured, so measure 3 is given as a range. The 1.4 base has no whole
sign-off run, and the sections above section Release 1.4 base were not
redone for it. Section Release 1.4 has the tables of that release, from its
sign-off runs; its savings are runs, not estimates, and rest on the kit's one
SRAM view.
