Scan chains, first stitch and shift
===================================

The chains are stitched by ``flow/common/scan_stitch.tcl`` right after global
placement. Each partition splits its 15,372 scan flops into eight bands of
equal count by x, orders each band in a serpentine that leaves the scan pins on
the partition's inner edge and comes back to them, and ends each chain on a
``DLLx1_ASAP7_75t_L`` lockup latch on the clock net of the chain's last flop.
The top's segment follows ``u_partition_3``. It starts at the core clock flop
nearest the partition pin, runs through a band of the 11,670 core clock flops,
a lockup, the chain's share of the 55 register clock flops and a second lockup
beside the ``scan_out`` pins. The runs below were made with ``BUILD=build/scan``
and four threads, from synthesis of commit 1829c13 onwards. The top was placed
against a slow view and abstract written from the placed partition, not from
the routed one that the flow now uses.

Chains
------

========================  ============  =============  ===================
Level                     Flops         Lockups        Flops a chain
========================  ============  =============  ===================
``qrd_partition``         15,372        8              1,921 or 1,922
``charoite_qrd`` (own)    11,725        16             1,465 or 1,466
Whole block               73,213        48             9,149 to 9,154
========================  ============  =============  ===================

Placement repair buffers some scan nets with inverter pairs, so the traced
inversions exceed the flop count (1,922 to 1,972 in a partition chain), but
every chain's parity is still that of its flops.

Functional timing
-----------------

The first stitch left each lockup at its chain's last flop and ran the top's
segment ahead of ``u_partition_0``. A lockup launches on the falling edge, and
the partition's functional constraints then gave ``scan_out`` 417 ps outside::

    scan_lockup_7 (negative level-sensitive latch) -> scan_out[7]
    launch 416.5 ps (fall), arrival 538.8 ps, required 391.0 ps, slack -147.8 ps

Repair stopped at those eight ends and left 151 functional ends failing as
well, the worst at -43.2 ps in a lane multiplier. The constraints now give
``scan_out`` 100 ps outside in functional mode, and the stitch places every
lockup where its output goes, since that wire has half a cycle less than the
one into the latch. At the top the same budget still failed from the last
partition's lockups to ``scan_out`` (-154.7 ps), because the pins sit under
the west strip and the last partition is south-east. The top's segment was
therefore moved behind the last partition, which ends each chain on a top
lockup next to the pins. That left one miss, the half cycle from the
partition's lockup to the top's first flop (-66.6 ps into
``u_register_block.rdata[10]``), which the entry flop nearest the partition
pin removed.

==========================================  ===============  ===============
Run (slow corner, placed, ideal clocks)     Partition WNS    Top WNS
==========================================  ===============  ===============
No stitch (commit 3f91c7a record)           +63.6 ps         +62.0 ps
No stitch, this build                       +63.6 ps         -511.6 ps
First stitch, ``scan_out`` at 417/300 ps    -147.8 ps        -343.0 ps
``scan_out`` at 100 ps, top segment first   not run          -154.7 ps
Lockups at their loads, top segment last    +60.5 ps         -66.6 ps
Entry flop beside the partition pin         +60.5 ps         0.0 ps
==========================================  ===============  ===============

TNS is 0 in the last row at both levels, and ``check_placement`` passes with
the latches. The top's 0.0 ps is latch time borrowing: four chains leave their
core run in the east strip, about 600 um from the register block, and the
lockup there borrows up to 187 ps of its open phase. The worst flop-to-flop
path of the top is +33.1 ps, against +62.0 ps in the record of commit 3f91c7a
and -511.6 ps in this build's unstitched top, whose worst path was the tone
count into the register block. The partition loses 3.1 ps against its
unstitched run.

Shift simulation
----------------

``make test-scan`` traces every chain in the netlists, then shifts 100 random
bits beyond each chain's length through the gate netlists with cell models
built from the Liberty functions, and compares each ``scan_out`` with its
``scan_in`` delayed by the chain's length and inverted where the chain holds
an odd number of inversions. Both clocks run on one 10 ns waveform with
``scan_en`` and ``scan_mode`` high and both resets inactive. The netlists
were written from the placed layouts, as no routed netlist existed.

==============================================  =========================  =========
Run                                             Result                     Time
==============================================  =========================  =========
Partition, 8 chains                             800 of 800 bits right      9 s
Partition, ``SCAN_SKIP=3:1000``                 chain 3: 47 of 100 wrong   9 s
Whole block, 8 chains (first stitch)            800 of 800 bits right      8 min 43 s
Whole block, 8 chains (last stitch)             800 of 800 bits right      10 min 1 s
==============================================  =========================  =========

The bypassed copy takes away the 1,001st flop of chain 3 by handing its scan
input to the flop after it, so the chain is one flop short. The test failed as
it must::

    ERROR chain 3 cycle 1928: scan_out 0, expected 1
    chain 3: 1922 cycles, not inverted, 47 of 100 bits wrong
    BENCH FAIL

The block runs of the last stitch shifted 9,149 to 9,154 cycles a chain on a
machine that was fully loaded, hence the longer time.

Not run: hold in ``scan_shift``, which needs the clock tree, and the shift
simulation of the routed netlists.

Chain check on the placed layouts
---------------------------------

``make check-floorplan`` now also traces the chains in each placed DEF, with
the tracer of ``tests/scan/scan_chains.py`` reading the DEF's connectivity
(``scripts/floorplan_chains.py``). At the top each partition counts as one
segment, and a chain must pass ``u_partition_0`` to ``u_partition_3`` on its
own index before the top's flops. A lockup must be clocked from the same net
as the flop before it, behind any tree buffers, and the clock of a flop is
followed back through clock gates to its port to find the core and register
clock change. The run used the placed DEFs of the last stitch above, through
``make check-floorplan BUILD=...`` with both DEFs marked old so that nothing
was rebuilt.

=================  ===========================  =========  ==========
Level              Flops a chain                Lockups    Result
=================  ===========================  =========  ==========
``qrd_partition``  1,921 to 1,922               8          PASS
``charoite_qrd``   1,465 to 1,466 (own flops)   16         PASS
=================  ===========================  =========  ==========

Both levels take 6.9 s together, the whole floorplan check included. The
routed partition DEF (``final.def``) also passes the chain rules, in 18 s.

Copies of these DEFs with one connection removed or moved were each seen to
fail, on the rule that the change breaks:

==============================================================  ========================================================
Copy                                                            Failure
==============================================================  ========================================================
Partition, ``SI`` of chain 3's 1,001st flop removed             chain 3 ends at an open ``SI``, and its 1,922 flops and
                                                                lockup are on no chain
Partition, ``scan_lockup_5`` clock on another clock gate's net  lockup clocked by ``_016571_``, not ``_016595_``
Partition, a flop of chain 2 fed from a later flop of chain 2   loop reported at ``_012213_``, the rest of the chain on
                                                                no chain
Partition, two flops of chain 0 bypassed                        chain lengths differ by 3 flops (1919 to 1922)
Top, register clock flop fed from the core run's last flop      no lockup between ``rdata[3]`` on ``clk`` and
                                                                ``held_address[4]`` on ``reg_clk``
Top, ``scan_lockup_15`` fed from ``u_reg_sync.stage1``          synchronizer first stage followed by ``scan_lockup_15``
==============================================================  ========================================================

For example::

    FAIL: chain 0: no lockup between u_register_block.rdata\[3\]$_DFFE_PP_ on clk and u_register_front_end.held_address\[4\]$_DFF_P_ on reg_clk
    FAIL: scan_lockup_0 is on no chain

The check does not look inside the partition instances at the top, which the
partition's own run covers, and leaves the chain's inversion count to the
shift test. The top DEF of this record was placed against the abstract of
the placed partition, and the top that CI places against the routed one has
not been checked yet.
