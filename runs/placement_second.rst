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
moves by tens of picoseconds from one placement to the next. On the previous
partition views, holding the flops in the east strip with a region made the
top worse (-162 ps, on the egress register's paths to its pins), as did
holding all merge registers there (-130 ps). A register stage on ``tones_delivered`` beside the register block
would leave the egress side a whole cycle and is the fix to make in the RTL.

``signoff run --early`` on these two DEFs passed placement (taps),
exceptions, constrained and sdc at both levels. Its lock check did not apply,
because it ran in the exported tree, away from the shared lock.
