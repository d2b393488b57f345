Routed layouts of both levels
=============================

Three more runs took both levels from synthesis to GDS, each in an export of
one commit with an empty build folder, at 8 threads. The last of them, at
commit 204090d, is the one that the documents quote.

Top timing after the first full route
-------------------------------------

The first top that routed clean (commit 1bb4726, with the channels' density
caps) missed setup by 170.9 ps, and its routed check found three router
markers and 34 unconstrained endpoints::

    egress_ready  u_result_merge.u_fifo.g_entry[2].u_gate.u_cell  -170.9 (VIOLATED)
    egress_ready  u_result_merge.u_fifo.g_entry[6].u_gate.u_cell  -147.7 (VIOLATED)

``egress_ready`` reached the enables of the eight egress FIFO entry gates, and
each gate, with 519 flops behind it, was clocked at 152 ps against a mean
arrival of 483 ps. The entry under the write pointer is always free, so its
gate now opens on every arriving beat and only the pointer waits for the
push (commit f57dfc5), which keeps ``egress_ready`` off the gates. The bench
and the unit benches pass unchanged.

The three markers were M4 spacing between channel buffer SRAMs of columns A
and B, which abut and which the placer moves each onto its own tracks. The
columns now stand 2.16 um apart. The 34 endpoints were 32 unused
``reg_addr`` and ``reg_wdata`` inputs and the D pins of the two reset
synchronizers' first stages, which a ``set_max_delay`` from the reset pins
bounds; the routed check now leaves both kinds out, and sign-off's own
constrained check agrees.

Shift hold at the top
---------------------

``scan_shift`` times ``reg_clk`` and ``clk`` together. The ``clk`` tree is
balanced to the partitions' internal latency and reaches the register block
about 330 ps after the ``reg_clk`` tree reaches the front end, so the next
run missed shift hold by 294 ps (register front end into the register block).
The tree builder does not balance one clock against another, so a chain of
BUFx4f cells at the ``reg_clk`` root now delays that tree to the mean ``clk``
arrival at the register block (23 stages, 540.6 ps against 543.5 ps). That
left -72.1 ps, from the register block's read data into the front end, a
crossing that the functional constraints bound only by ``set_max_delay``. A
second session of the clock tree stage now repairs hold in each level's
``scan_shift`` constraints. With a 10 ps margin routing left -2.2 ps at the
top, and with 20 ps the top ends at +1.7 ps.

=========================  ================  ================  ================
Top, routed, shift hold    commit 1bb4726    commit ce02bd7    commit 204090d
=========================  ================  ================  ================
``reg_clk`` root chain     none              23 stages         23 stages
shift hold repair          none              none              20 ps margin
worst shift hold           -294.0 ps         -72.1 ps          +1.7 ps
=========================  ================  ================  ================

Results at commit 204090d
-------------------------

The flow's own reports, on extracted wires with both corners loaded, and the
routed check in each mode's sign-off constraints:

======================  ==============  ==============  ==============  ==============
Level and mode          Setup           Hold            Markers         Unrouted
======================  ==============  ==============  ==============  ==============
partition, func         +20.6 ps        +9.3 ps         0               0
partition, scan_shift   +1,838.5 ps     +10.0 ps        0               0
top, func               0.0 ps          +10.0 ps        0               0
top, scan_shift         +1,663.4 ps     +1.7 ps         0               0
======================  ==============  ==============  ==============  ==============

The top's 0.0 ps is four lockup latches that borrow time in ``func``; its
worst flop-to-flop path has +33 ps. The partition holds 87,114 cells and
13,945 hold buffers besides taps and fill, and the top 30,636 cells and 29,133
hold buffers. Most of the top's hold buffers sit on scan paths between flops
of different clock arrival, which both the functional repair (whose
constraints leave ``scan_en`` free) and the shift repair with its 20 ps margin
pad. That is an area cost to come back to, not a timing miss.

Flat timing (``make flat-timing``, both routed netlists linked, each level's
parasitics, the partitions' with ``read_spef -path``):

===========  ======  =====  ============  ========
Mode         Corner  Check  Worst slack   Failing
===========  ======  =====  ============  ========
func         SS      setup  0.0 ps        0
func         FF      hold   +9.3 ps       0
func         TT      setup  +42.8 ps      0
func         TT      hold   +15.1 ps      0
scan_shift   SS      setup  +1,652.2 ps   0
scan_shift   FF      hold   +6.7 ps       0
scan_shift   TT      setup  +1,772.0 ps   0
scan_shift   TT      hold   +5.0 ps       0
===========  ======  =====  ============  ========

The first flat run failed setup in ``func`` by 77.4 ps at SI pins of
``u_partition_2``: a lockup of ``u_partition_1`` launches on the falling edge
into the next partition's chain. Each partition's own functional constraints
hold ``scan_in`` at 0, so the flat run now does the same at the partitions'
pins. Its summary counts the four borrowing lockups, at 0.0 ps, as failing
endpoints.

Clock report (``make clock-report``, flat, slow corner): every flop and SRAM
is reached in 468.2 to 544.5 ps against the 650 ps cap, and the skew is
76.3 ps against 120 ps. The top's share to the partition pins is 245.7 to
250.7 ps against its 200 ps budget, and the partitions' share 287.8 to
288.3 ps against 375 ps. Clock-tree slew (``make clock-slew``): every
register and SRAM clock pin is under 31 ps at TT and 41 ps at SS, but 20
buffer inputs inside the partition's tree reach 81.8 ps at TT, over the 60 ps
that sign-off holds clock pins to. The constraints set no clock-path slew
limit.

Not run here
------------

The whole sign-off runs of this commit are recorded in *Whole sign-off of
both levels*.
