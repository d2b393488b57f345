Placement after the operand registers
=====================================

Both levels were placed again from a clean export of commit 252bd1f, with
``make place-partition place-top check-floorplan``. That RTL registers the
operands of the sum of squares and vector units before their products, adds
the eight squares in one tree, and gives each unit its own copy of the
sequencer's phase register. The floorplan, the outline and the placement
settings are those of the first placement. Timing is at the slow corner with
the constraints' derates and uncertainty, ideal clocks and wires estimated
from the placement, so the figures are estimates.

==================  ==================  ==================  ==================
Level               First placement     This run            Utilization
==================  ==================  ==================  ==================
``qrd_partition``   -72.0 ps, -6.2 ns   +57.0 ps, 0         66.6% of the core
``charoite_qrd``    +83.2 ps, 0         +47.0 ps, 0         44.0% of strips
==================  ==================  ==================  ==================

Placement overflow ended at 0.0998 and 0.0992. ``make check-floorplan``
passed at both levels.

Partition
---------

The sum of squares no longer limits. Its ``s[39]`` register now has 87 ps in
hand, and the latest paths are the phase unit's ``alpha`` stage (+57 ps) and
a product stage of lane 0 (+62 ps), both logic. The partition grew to 80,811
cells and 15,811 flops, which puts the floorplan at 64.7% of the core before
repair and 66.6% after it, against the 63% that the outline was derived for.
``make outline`` should be run again when the RTL is frozen.

Top
---

The top's netlist is unchanged since the first placement. Its latest path is
again ``egress_ready`` into ``u_result_merge.tones_delivered``, now at +47 ps,
where a run on the previous partition views read -30.9 ps::

    egress_ready (in)                 input delay 420 ps
    9 buffers over about 400 um       wire and buffers 380 ps
    u_result_merge.tones_delivered    slack -30.9 ps (previous), +47.0 ps (now)

The three ``tones_delivered`` flops feed the 32-bit ``tones_out`` counter in
the register block at the south end of the west strip, so the placer sets them
somewhere between the egress pins and the counter, and the slack of this path
moved by tens of picoseconds between placements. On the previous partition
views, holding the flops in the east strip with a region made the top worse
(-162 ps), as did holding all merge registers there (-130 ps). Those runs
showed that the placer treats a region as a fence. The egress register, kept
out of the east strip by the region, missed on its paths to the egress pins.

They also showed that the register block's region had been empty. The scan
flop swap destroys and rebuilds each flop, and the new flops had lost their
group, so the register block's registers were placed just north of their box.

Fix
---

The swap now puts each new flop into the group of the old one. The three
``tones_delivered`` flops are held by a region of 8 x 4 um at the crossing of
the two channels, which splits the crossing between the two cycles. A
register stage on ``tones_delivered`` beside the register block would still
be the better cure, and it would let the region go. The same flow then ran
from a clean export of commit 622ffa4, on a partition netlist of 79,727 cells.

=================================================  ===========  ===========
Top path                                           Before (ps)  After (ps)
=================================================  ===========  ===========
``egress_ready`` to ``tones_delivered``            -34.3        +115.3
``tones_delivered`` to ``tones_out``               not worst    +155.4
top WNS, TNS                                       -34.3, -38   +104.4, 0
partition WNS, TNS                                 +52.5, 0     +52.5, 0
=================================================  ===========  ===========

The "before" column is a clean export of commit 5f972ed, with the same
partition netlist. The top's latest path is now the scheduler's ``read_quad``
into the exponent store's ``read_tone`` at +104 ps, and the partition's is a
product stage of lane 3 at +52.5 ps.

A trial global route of both placed layouts of commit 622ffa4, outside the
flow and before any clock tree, ended with no overflow at either level
(the partition at 25.2% of its routing resources, the top at 7.8%), after
21,980 and 51,684 tracks of overflow in the first routes. Of the exponent
store's 4,296 registers, 1,546 were placed in the horizontal channel beside
the west strip, which narrows the channel for the clock trunk and the control
wires; this is to be watched when the top is routed.

``signoff run --early`` passed placement (taps), exceptions, constrained and
sdc at both levels, on the DEFs of commit 252bd1f and again on those of commit
622ffa4. Its lock check did not apply, because it ran in the exported tree,
away from the shared lock.
