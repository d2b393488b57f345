First placement of both levels
==============================

Both levels were floorplanned and placed at full size from the four-lane
synthesis (RTL of commit 5540a3c) with ``make place-partition place-top``.
Timing is at the slow corner (SS, 0.63 V, 100 C) with the 5% derates, the
doubled derate on the SRAM and the 25 ps setup uncertainty of the ``func``
constraints, with ideal clocks and wires estimated from the placement. The top
is timed against the abstract and slow timing model of the placed partition,
and the SRAM has a typical view only, so every figure here is an estimate.

Results
-------

==================  ========  ==========  ===========  =================
Level               WNS (ps)  TNS (ps)    Area (um2)   Utilization
==================  ========  ==========  ===========  =================
``qrd_partition``   -72.0     -6,202      23,362       65.3% of the core
``charoite_qrd``    +83.2     0           163,916      44.3% of its strips
==================  ========  ==========  ===========  =================

Final placement overflow was 0.099 at both levels. ``make check-floorplan``
passed at both levels. ``signoff run --early`` passed its five checks (lock,
placement, exceptions, constrained, sdc) on both placed DEFs, with 14,820 and
11,733 scan pins still undriven as the early run allows. The early run at the
top had no Liberty for the partition, so paths through it were not judged there.

Partition
---------

The worst path is the sum of squares in the norm unit::

    Startpoint: u_engine.u_norm.g_engine[0].u_sumsq.square_im[...]
    Endpoint:   u_engine.u_norm.g_engine[0].u_sumsq.s[...]
    logic 761 ps, 34 gates, wire 36 ps, distance 23 um     slack -72.0

Its 40 endpoints are the only ones below -29 ps. The second stage of
``qrd_sumsq`` adds the eight masked squares into a 42-bit total and then
saturates on its top two bits, so the carry of the whole sum decides every
bit of ``s``. The path is logic, not wire, and no floorplan change moves it.
The fix belongs in the RTL: a saturation flag computed beside the sum, or the
sum split over the two cycles of ``SUMSQ_LATENCY``. Without it, the partition
would read about -29 ps, within the -42 ps aimed at for placement. The next
paths are in the update lanes' product stages and the phase unit (660 to
720 ps of logic each) and one fan-out of the sequencer's ``phase_hot`` into
the phase unit (111 ps of buffers over 71 um).

Before the four-lane RTL, the placement settings were tried on two eight-lane
netlists, each from its own floorplan. The sum of squares was at or next to
the worst path in every run.

======================================================  ============  ========  ========
Placement settings                                      Netlist       WNS (ps)  TNS (ns)
======================================================  ============  ========  ========
timing-driven placement at 70% density, one repair      22,325 flops  -116.9    -170.4
repair allowed to spend area for speed                  22,325 flops  -93.6     -37.2
repair allowed to spend area for speed                  23,355 flops  -86.0     -8.3
and a second repair after legalization                  23,355 flops  -67.4     -5.8
and stronger timing weights, 60% density                23,355 flops  -62.4     -8.6
======================================================  ============  ========  ========

The last row is what the flow now runs.

Top
---

The first top placement on the real netlists spread the egress pins evenly
down the east edge. The result merge was then pulled across the die, and the
worst path ran from ``egress_ready`` to ``u_result_merge.tones_delivered``
over 664 um. Holding the merge's registers in the east strip with a region
made it worse: the eight-entry egress FIFO then stretched down the whole
17 um strip, and paths from ``u_partition_3/ft_out`` into the FIFO ran
300 um. The cause was the pin order, which put lane 0 (from P0 through P2's
feedthrough, at the north) at the south end of the edge. Each egress bit is
now placed level with the partition pin that carries it, and the region was
dropped. Station, FIFO entry and egress register of a bit then line up across
the strip.

===========================================  ========  ==========
Top floorplan (eight-lane partition view)    WNS (ps)  TNS (ps)
===========================================  ========  ==========
egress pins spread evenly                    -146.5    -443
and merge registers held in the east strip   -344.9    -92,865
egress pins level with the partition bands   +50.5     0
===========================================  ========  ==========

The top now has 83 ps in hand. Its latest path runs from the scheduler's
``read_quad`` into the exponent store's ``read_tone``, and the
``egress_ready`` path to ``tones_delivered`` follows at +87 ps.

The floorplan check was seen to fail on two altered copies of the placed
DEFs. In the partition, one SRAM turned to R180, one scan flop put back to
``DFFHQNx1``, ``in_data[5]`` moved off the west edge and the signal layers
raised to M7 gave four failures and exit status 1. At the top, P2 mirrored in
y gave ``partition u_partition_2 is FN, not N`` and exit status 1. A missing
DEF also ends with status 1.

What was not checked
--------------------

Hold, clock tree, routing and the static IR drop were not run. The flops are
scan flops, but the chains are not stitched. The top's paths into and out of
the partitions are timed by a model of the placed partition with ideal clocks,
and the partition's own paths are not part of the top's figures.
