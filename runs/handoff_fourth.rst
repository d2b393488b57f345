Fourth hand-off views
=====================

The views in ``build/handoff/`` are those of release 1.2. They were written by
``make handoff`` from the layouts of commit 6b8752d, the partition and the top
after its hold ECO, which were current in the build folder and were not built
again. The tree differed from that commit only in the layout pictures::

    make handoff THREADS=4 -o build/synth/charoite_qrd/inputs.sha256 \
      -o build/synth/qrd_partition/inputs.sha256

The two synthesis stamps hang on a forced target, so ``make -n`` takes them as
rebuilt and lists synthesis and every layout stage after it. The stamps were
written again into a scratch folder from the same inputs and matched those of
the build, so a real run would have left them alone. The flags only keep a
stamp that changes during the run from starting synthesis. With them the dry
run listed the hand-off rules alone. The views that stood in the folder were
older than the layouts, and every file but ``views.sdc`` was written again.
The run took 1 minute 10 seconds.

The GDS and both netlists are the layouts' ``final.gds`` and ``final.v`` byte
for byte. The run printed::

    abstract: VDD pins 57
    abstract: VSS pins 57
    handoff sdc: core from u_partition_3/u_engine.g_store[0].u_store.g_step[0].u_sigma.g_chain.stage[2][16]$_DFF_P_/CLK, mean arrival 518.0 ps
    handoff sdc: register from u_register_front_end.reg_rdata[16]$_DFFE_PP_/CLK, mean arrival 584.4 ps
    check-spares qrd_partition: 1080 spare cells in 60 groups, the table 1080 in 60; 0 missing, 0 extra
    check-spares qrd_partition: share 1.12%: 1080 spare cells, tie cells included, of 96080 logic cells, the spares among them (limits 1% to 3%)
    check-spares qrd_partition: PASS
    check-spares charoite_qrd: 882 spare cells in 49 groups, the table 882 in 49; 0 missing, 0 extra
    check-spares charoite_qrd: share 2.24%: 882 spare cells, tie cells included, of 39366 logic cells, the spares among them (limits 1% to 3%)
    check-spares charoite_qrd: 8 revision tie pairs checked
    check-spares charoite_qrd: PASS
    handoff views: 0 differences over 5.0 ps or missing and 0 listed as open, table in build/handoff/compare.tsv

The ``scan_shift`` constraints gave the same two lines. The farthest spare of a
kind lies 25.87 um from a logic cell in the partition (``and2``) and 28.62 um
at the top (``nand2``), against the 30 um reach.

Results
-------

All 886 port bits were compared at SS, TT and FF. Worst figure of each group
at SS (ps), the routed tops of both releases and the view of release 1.2:

=====================  ==========  ===========  ===========  ========  ==========
Ports                  Check       Routed 1.1   Routed 1.2   View 1.2  Worst bit
=====================  ==========  ===========  ===========  ========  ==========
``ingress_data``       setup       -162.8       -128.5       -128.5    0.0
``ingress_data``       hold        392.4        401.5        401.5     0.0
``ingress_valid``      setup       -114.5       -90.6        -90.6     0.0
``ingress_valid``      hold        360.2        346.1        346.1     0.0
``ingress_first``      setup       -61.3        -73.3        -73.3     0.0
``ingress_ready``      out, late   734.1        764.7        765.7     +1.0
``ingress_ready``      out, early  579.1        652.0        651.7     -0.3
``egress_ready``       setup       -168.8       -205.5       -207.5    -2.1
``egress_ready``       hold        370.6        401.3        401.7     +0.4
``egress_data``        out, late   752.8        815.3        816.6     +1.4
``egress_data``        out, early  556.9        602.9        602.6     -0.6
``egress_valid``       out, late   763.4        859.7        860.6     +0.8
``reg_addr``           setup       -322.2       -266.4       -266.4    0.0
``reg_addr``           hold        460.6        442.2        442.2     0.0
``reg_ack``            out, late   775.9        844.5        845.1     +0.7
``reg_rdata``          out, late   792.0        845.2        846.0     +1.1
``reg_rdata``          out, early  631.1        678.5        678.4     -0.7
``rst_n``              setup       50.1         58.5         -427.0    -485.5
``reg_rst_n``          setup       89.1         47.4         -374.3    -421.7
=====================  ==========  ===========  ===========  ========  ==========

The largest difference at one bit over every synchronous group was 2.1 ps
at SS (the setup of ``egress_ready``, below), 0.9 ps at TT (the late clock to
output of ``egress_data``) and 0.8 ps at FF (that of ``egress_valid``). Next
to ``egress_ready`` at SS comes the late clock to output of ``egress_data``
(1.4 ps). The resets are listed but not held to the tolerance, for the reason
the first record gives. The view lies 485.5 ps and 421.7 ps below the routed
top's wire bound at SS, and 300.0 ps and 243.0 ps at FF.

At SS the latest path of ``egress_ready`` runs from ``CON`` to ``SN`` of the
full adder ``_34204_``, an arc that the view writer leaves out, and ends at
``u_result_merge.slots_used[1]``. The view is therefore 2.1 ps optimistic
there. At TT and FF the latest path ends at the enable of the clock gate
``u_result_merge.u_egress_gate`` without such an arc, and both sides agree
within 0.4 ps.

Against release 1.1 the routed port figures moved by up to 111.9 ps at SS,
77.1 ps at TT and 56.3 ps at FF (the late clock to output of
``egress_first``). At the inputs the largest move is 67.6 ps (the hold of
``reg_req`` at SS). The clock at the port registers arrives 18.2 to 66.1 ps
later, except where the latest path now ends at a clock gate. There the
largest drop is that of ``egress_ready`` at TT (109.0 ps, and 77.2 ps at FF),
whose latest path now ends at the enable of ``u_result_merge.u_egress_gate``,
and that of ``ingress_first`` at SS (35.5 ps), whose latest path now ends,
like those of ``ingress_valid`` and ``ingress_start``, at the enable of the
clock gate ``u_ingress_unpacker.g_entry[0].u_gate`` at every corner. Counted
from the mean arrivals with the 25 ps setup uncertainty, the least setup
margin at SS under the specification's budgets is 46.3 ps at ``egress_valid``
(112.6 ps in release 1.1), whose late clock to output rose by 96.3 ps. It is
63.3 ps at ``ingress_first`` and 77.2 ps at ``ingress_start`` (81.3 ps and
89.8 ps in release 1.1), and 75.5 ps at ``egress_ready``, which had the least
in release 1.1 (68.8 ps).

``make clock-report`` on the same layouts passed. Its timing table was newer
than the layouts, so only the report step ran (3 seconds). The timing step,
run again by hand into a scratch folder (14 seconds), wrote the same table
byte for byte::

    all sinks          73528    511.7    555.5    611.0
    skew (max - min over all sinks) 99.3 ps, limit 120 ps: ok
    u_partition_1        270.1     307.9  over budget
    u_partition_3        275.5     309.6  over budget

The top's share to the partitions' roots is 270.1 to 275.5 ps, over the
plan's 200 ps, where the final layouts of release 1.0 gave 236.5 to 242.3 ps.
The report marks the share but does not fail on it. The partitions' own share
of 307.9 to 309.6 ps stays inside their 375 ps, and the latest sink
(611.0 ps) inside the specification's 650 ps.

Differences from the views of release 1.1
-----------------------------------------

The abstract, the Liberty views and the constraints of release 1.1 were
written into a scratch folder outside the repository by the commands of the
hand-off rules of this commit, run by hand on the layouts of the release run
of release 1.1 (run record *Release 1.1*), with that run's partition abstract
and views. The scratch views give the figures of run record *Third hand-off
views* again (the minimum periods, a cell area of 112,957.8 um2, the mean
arrivals of 488.0 ps and 540.6 ps and the reference registers), and
read back beside that top they passed the comparison with 0 differences over
5 ps.

The abstract of release 1.2 (152,370 bytes, with no date in it) is equal byte
for byte to that of release 1.1, so its 888 signal pins, their shapes, the
obstruction and the 57 supply pins of each rail are unchanged. So is the
partition's abstract. The special nets of both levels' final DEFs, the supply
grids, are equal line for line. The constraint files differ in the two
reference registers and the two comments that give their mean arrivals, and
nowhere else.

The Liberty views hold the same 888 pins and 5,632 tables. Every table
changed, and 5,628 have other index points, since the tables follow the slews
and loads of each layout. A script in the scratch folder read both views,
took each table of release 1.2 at its own index points and the table of
release 1.1 interpolated there, within its own range, and gave (ps):

======================================  ==============  ==============  ==============
Figure                                  SS              TT              FF
======================================  ==============  ==============  ==============
``clk`` minimum period                  820.7 to 801.9  592.5 to 605.4  473.5 to 502.3
``reg_clk`` minimum period              659.9 to 612.2  454.6 to 431.6  344.5 to 331.7
Clock to output, largest change         +258.1          +162.8          +107.9
``scan_out`` clock to output            +215.7          +150.4          +114.0
Setup or hold, largest change           -107.1          -74.7           -53.4
Reset setup arcs, largest change        -76.5           -54.4           -41.2
``clk`` tree arcs, largest change       +56.3           +44.0           +33.0
``reg_clk`` tree arcs, largest change   +57.6           +39.1           +29.0
Pin capacitance, largest change         -12.30 fF       -12.28 fF       -12.26 fF
======================================  ==============  ==============  ==============

The clock-to-output row covers the functional outputs. Its figure is the late
rise of ``egress_data[232]``, 109 to 258 ps slower over the SS table and most
at the largest load. Its port buffer is a ``BUFx2_ASAP7_75t_L`` in release
1.2 and was a ``BUFx6f_ASAP7_75t_SL`` in release 1.1, and of the 512
``egress_data`` port buffers 511 are now ``BUFx2_ASAP7_75t_L``, against 466
in release 1.1. ``scan_out[0]`` is 213.5 to 215.7 ps slower at every point of
its late SS tables. The setup or hold figure is the setup of
``ingress_data[255]`` at SS and TT and that of ``ingress_data[216]`` at FF.
The rising ``clk`` tree arcs run from 448.3 to 488.9 ps (min) and 558.6 to
599.0 ps (max) at SS, against 426.6 to 459.0 ps and 507.9 to 540.0 ps. Of the
pin capacitances 864 moved at SS, 114 by more than 1 fF. ``ingress_data[42]``
fell from 13.50 fF to 1.21 fF, ``ingress_exponent[4]`` rose by 8.46 fF, and
``clk`` fell from 11.85 fF to 11.81 fF at SS. The cell area rose to
114,539.3 um2.

The scan chains at the top hold 1,465 or 1,466 flops, which makes 9,149 to
9,154 flops a chain and 73,214 in all, as in release 1.1, and the partition's
chain summary is that of release 1.0 line for line. Every spare input,
``SI`` and ``SE`` of the spare flops included, is on its group's tie net, as
the spare check holds, so no spare flop is in a chain.

Checks on bad inputs
--------------------

The comparison was run on the new tables with a copy of the slow view's table
in which the late figure of ``egress_data[0]`` was raised by 10 ps, and it
failed::

    handoff views: slow egress_data late: view and route differ by 11.2 ps
    handoff views: 1 differences over 5.0 ps or missing and 0 listed as open, table in .../compare_bad.tsv

The scratch Liberty comparison ended with exit code 1 on a copy of the slow
view cut after 200,000 bytes.

Not run or not checked
----------------------

- The Liberty comparison script is not part of the project, and points of a
  table of release 1.2 outside the index range of release 1.1 were not
  compared (the lowest load of some outputs).
- The handed-over constraints were not read back into a flat session.
- The drop and power of release 1.2 were not measured.
- ``make test-scan`` was not run here, and the chains were read from
  ``scan_chains.txt`` only.
- Sign-off was not run on these layouts as part of this record.
- Other cells with an arc between two outputs were not searched for.
- The abstract, GDS and SPEF carry the same caveats as in the first record
  (no SoC placement, no DRC or LVS on the copied GDS, the same parasitics at
  every corner), and the SRAM's typical-only view keeps the minimum period an
  estimate at SS and FF.
