Third hand-off views
====================

The views in ``build/handoff/`` are those of release 1.1. They were written by
``make handoff`` from the partition of release 1.0 (commit a04528a) and the
top of release 1.1, the functional ECO of the release 1.0 top after its hold
ECO, as ``make eco-release`` built it at commit 0a1eedc. The command held the
layouts of release 1.0 back, as their files are older than the checkout's
sources while their content is current, and also the ECO's edit list::

    make handoff THREADS=4 -o build/layout/charoite_qrd_eco/final.def \
      -o build/layout/charoite_qrd.flow.sdc -o build/layout/qrd_partition/final.gds \
      -o build/layout/qrd_partition/qrd_partition.lef \
      -o build/layout/qrd_partition/final.def \
      -o build/layout/qrd_partition/qrd_partition_slow.lib \
      -o build/layout/qrd_partition/qrd_partition_fast.lib \
      -o build/layout/qrd_partition/qrd_partition_typical.lib \
      -o build/layout/charoite_qrd_1_1/edits.tcl

Without the last flag, ``make -n`` listed the ECO stage (the layout program
on ``flow/top/eco_function.tcl``). The copy of the patched sources, its
synthesis and the cone stamp hang on a forced and a phony target, which a dry
run takes as rebuilt. The stamps themselves matched their inputs (the patched
sources for the synthesis, and the new netlist, the routed top of release 1.0
and the cone script for the ECO), and the ECO's other inputs were older than
its DEF, so a real run would not have rerun it either. With the edit list held
back the dry run listed the view writers and the GDS merge of the 1.1 top,
whose GDS was older than its DEF. The run took 2 minutes 37 seconds, of which
the views took 65 seconds from the copied GDS to the last port table. The
partition's netlist and SPEF were not written again, since its DEF is held
back, and the netlist is the partition's final netlist byte for byte. The
comparison passed::

    handoff views: 0 differences over 5.0 ps or missing and 0 listed as open, table in build/handoff/compare.tsv

The same command had passed before on the ECO of commit fda00b6. That top fed
two copied gates, one of them a copy of the reset synchronizer's bypass gate,
straight from the ``rst_n`` and ``scan_mode`` pins, ahead of their port
buffers. The gates stood about 110 um from the pins, so the slow view gave the
two pins 17.9 fF and 18.4 fF instead of 4.9 fF and 5.2 fF, and the ``rst_n``
setup arc rose by 17.5 ps. At commit 0a1eedc the cones stop behind the port
buffers, and the views of this record replace those of the first run.

The views of release 1.0 were written into ``build/handoff_1_0/`` for the
comparison below, by ``make handoff HANDOFF_DIR=build/handoff_1_0
HANDOFF_TOP_LAYOUT=build/layout/charoite_qrd_eco`` with the first eight
flags above and ``-o build/layout/charoite_qrd_eco/final.gds``. Without that flag the dry run
listed the GDS merge of the release 1.0 top, whose GDS is older than the GDS
script of this checkout. The run passed in 1 minute 16 seconds and gave every
port figure, minimum period and clock tree arc of run record *Second hand-off
views* again.

Results
-------

All 886 port bits were compared at SS, TT and FF. Worst figure of each group
at SS (ps), the routed tops of both releases and the view of release 1.1:

=====================  ==========  ===========  ===========  ========  ==========
Ports                  Check       Routed 1.0   Routed 1.1   View 1.1  Worst bit
=====================  ==========  ===========  ===========  ========  ==========
``ingress_data``       setup       -163.1       -162.8       -162.8    0.0
``ingress_data``       hold        392.2        392.4        392.4     0.0
``ingress_valid``      setup       -114.9       -114.5       -114.5    0.0
``ingress_valid``      hold        360.0        360.2        360.2     0.0
``ingress_first``      setup       -61.7        -61.3        -61.3     0.0
``ingress_ready``      out, late   734.3        734.1        734.9     +0.8
``ingress_ready``      out, early  578.6        579.1        578.9     -0.2
``egress_ready``       setup       -168.8       -168.8       -168.8    0.0
``egress_ready``       hold        370.6        370.6        370.6     0.0
``egress_data``        out, late   752.8        752.8        753.9     +1.1
``egress_data``        out, early  556.9        556.9        556.5     -0.6
``egress_valid``       out, late   763.4        763.4        764.3     +0.9
``reg_addr``           setup       -321.9       -322.2       -322.2    0.0
``reg_addr``           hold        460.2        460.6        460.6     0.0
``reg_ack``            out, late   774.6        775.9        777.2     +1.3
``reg_rdata``          out, late   790.0        792.0        793.1     +1.1
``reg_rdata``          out, early  630.8        631.1        631.0     -0.6
``rst_n``              setup       50.1         50.1         -380.8    -430.9
``reg_rst_n``          setup       90.2         89.1         -298.8    -387.9
=====================  ==========  ===========  ===========  ========  ==========

The largest difference at one bit over every synchronous group was 1.3 ps at
SS (the late clock to output of ``reg_ack``), 0.9 ps at TT and 0.7 ps at FF,
as in release 1.0. Against release 1.0 the routed figures moved by 2.0 ps at
most at SS (the late clock to output of ``reg_rdata``), 1.3 ps at TT and
1.0 ps at FF, and the clock at the port registers by 0.5 ps at most. The
resets are listed but not held to the tolerance, for the reason the first
record gives. The view lies 430.9 ps and 387.9 ps below the routed top's wire
bound at SS, and 266.3 ps and 222.3 ps at FF.

Differences from the views of release 1.0
-----------------------------------------

The abstract (152,370 bytes, with no date in it) is equal byte for byte, and
so are the partition's netlist and its three SPEF files. The constraint files
differ only in the reference register named for the port budgets of ``clk``
(below). The GDS, the top's netlist and the top's SPEF differ. The GDS is the
1.1 top's ``final.gds`` byte for byte.

Of the 5,632 tables of each Liberty view, 1,437 changed at SS, 1,434 at TT and
1,428 at FF. The views hold the same arcs in both releases, and their figures
changed as follows (ps):

======================================  ==============  ==============  ==============
Figure                                  SS              TT              FF
======================================  ==============  ==============  ==============
``clk`` minimum period                  768.3 to 820.7  579.0 to 592.5  473.5, same
``reg_clk`` minimum period              657.6 to 659.9  453.1 to 454.6  343.5 to 344.5
Clock to output, largest change         +2.0            +1.3            +1.0
Setup or hold, largest change           -1.0            -0.7            -0.5
Output transition, largest change       +1.0            -0.9            -0.9
``reg_clk`` tree arcs, largest change   +0.5            +0.4            +0.3
Reset setup arcs, largest change        -1.5            -1.0            -0.7
``clk`` tree arcs, largest change       0.01            0.00            0.00
======================================  ==============  ==============  ==============

The largest clock-to-output change is on ``reg_rdata[1]`` and the largest
setup change on ``ingress_data[17]``. The arcs of ``egress_data``,
``egress_first``, ``egress_last``, ``egress_lane_valid`` and ``egress_ready``
are unchanged. Of the pin capacitances 75 moved, ``reg_rdata[18]`` most, by
0.19 fF. The cell area of the views rose from 112,949.0 to 112,957.8 um2. One
table of the fast view has four load points where that of release 1.0 had
three (the late fall of ``reg_rdata[18]``), and it agrees within 0.4 ps at the
common points.

The minimum period at SS is set by the input of the new flop. In the timer
with the routed top and the partitions' views at SS::

    u_channel_buffer.bank_count[1]$_DFFE_PP_/QN      641.2 ^
    eco11_cell_22/Y (OAI22xp33_ASAP7_75t_L)          685.3 v
    load_slew15510/Y (BUFx2_ASAP7_75t_L)             737.2 v
    load_slew15511/Y (BUFx2_ASAP7_75t_L)             810.8 v
    load_slew15538/Y (BUFx2_ASAP7_75t_SL)            859.1 v
    ...
    eco11_cell_2/Y (OAI31xp33_ASAP7_75t_L)          1198.5 v
    load_slew15532/Y (BUFx2_ASAP7_75t_SL)           1234.2 v
    u_exponent_store.previous_ended$_DFFE_PP_/D     1236.9 v
    clock at the register 1267.0, library setup 17.9, slack 12.3

The flat layout at SS gives the same endpoint 12.26 ps of slack. It is the
least slack of any flop of the block there, ahead of
``u_partition_0/u_engine.u_norm.g_engine[0].u_sumsq.square_re[38]`` at
19.15 ps, which had the least in release 1.0. Five of the path's 14 stages are
buffers that the ECO inserted.

The top's netlist gains the flop ``u_exponent_store.previous_ended``, 74
cells copied from the new synthesis (``eco11_cell_*``) and 46 buffers, and
loses 7 gates that the ECO swept and one buffer. The top then holds 26,113
cells other than flops, fillers and taps (26,001 before) and 11,726 flops
(11,725). Six flops take a new data input (the four start flags of the
staging slots and two read data bits of the ID version field), seven flops and
16 gates take an input through a new buffer, and 690 fillers were removed,
386 added and 78 changed in size. ``rst_n`` and ``scan_mode`` drive only their
port buffers, as in release 1.0.

The new flop stands in chain 3, whose top segment starts at
``u_result_merge.out_advance[2]``. It is the 1,182nd flop of that segment,
ahead of ``u_exponent_store.read_tone[0]``, which now takes its scan input
from the new flop's output through a buffer. The segment grows from 1,466 to
1,467 flops and the block to 73,214 scan flops, and the chain gains one
inversion.

The constraints were first written in a flat session on the signed-off top
that ``TOP_SIGNED`` names, which is the top of release 1.0. The rule now
reads the top of the hand-off (commit after 0a1eedc, ``mk/handoff.mk``), and
the two constraint files were written again from the top of release 1.1 and
compared once more, with the same outcome (0 differences over 5 ps). The mean
arrival at SS is 488.0 ps for ``clk`` and 540.6 ps for ``reg_clk`` (488.0 ps
and 540.3 ps on the top of release 1.0). The ``clk`` reference is now
``u_partition_0/u_result_store.g_tag[84].value[0]$_SDFF_PP0_/CLK``, which
arrives within 0.03 ps of the reference of release 1.0. The ``reg_clk``
reference is unchanged, and the rest of both files is that of release 1.0 but
for the comment that gives the mean ``reg_clk`` arrival.

Checks on bad inputs
--------------------

The comparison was run on the new tables with a copy of the slow view's table
in which the late figure of ``egress_data[0]`` was raised by 10 ps, and it
failed on that difference::

    handoff views: slow egress_data late: view and route differ by 10.7 ps
    handoff views: 1 differences over 5.0 ps or missing and 0 listed as open, table in .../compare_bad.tsv

A run that named a pending file that does not exist failed with ``No such
file or directory`` and exit code 1. The row ``handoff_egress_ready`` of
``signoff/pending`` stays unused.

Not run or not checked
----------------------

- The handed-over constraints were not read back into a flat session.
- The drop and power of release 1.1 were not measured.
- ``make test-scan`` was not run on the 1.1 top here, and the new flop's place
  in chain 3 was traced in the netlist only.
- During the work a sign-off run in the same build folder wrote the partition
  and the release 1.0 top again. Their netlists came out equal byte for byte
  to those the views were written from, the partition's SPEF extracted again
  from the new partition layout equals that of the views, and the DEF of the
  release 1.0 top was not rewritten while the views were written.
- Other cells with an arc between two outputs were not searched for.
- The abstract, GDS and SPEF carry the same caveats as in the first record
  (no SoC placement, no DRC or LVS on the copied GDS, the same parasitics at
  every corner), and the SRAM's typical-only view keeps the minimum period an
  estimate at SS and FF.
