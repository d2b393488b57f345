Partition timing at four lanes
==============================

At four lanes the partition missed 833 ps by 149 ps by the synthesis's
estimate of the layout (76,080 cells, RTL of commit 5540a3c), and its first
placement read -72.0 ps. Three changes to the engine's RTL bring the
synthesis to 833 ps and the placement to +52.5 ps, for 3,647 more cells. All
synthesis runs used the flow's synthesis script of ``make BUILD=build/timing
synth-partition``, and the eight-lane runs a copy of the package with
``LANES`` set to 8.

Cause
-----

Every unit except the lane took its operands straight from the working
store's selects. The select of each operand was a bit of the sequencer's
``phase_hot``, and one such bit drove several hundred AND-OR cells across the
engine. A phase, vector or sums-of-squares issue therefore spent about 260 ps
on the fan-out and the select before its first multiplier started. The
second latest path before the fix, with arrival times::

    phase_hot[0] of the sequencer, clock to output        148 ps
    five inverters of its fan-out tree                    285 ps
    AND-OR select of the phase unit's lead entry          358 ps
    inverter to 16 partial product pins                   406 ps
    u_phase.lead_low_im_1[27], after the product          941 ps   slack -148

The sums of squares also masked each row by an ``if`` around its two terms,
so the 42-bit total came out of four chained additions instead of one tree.
Because the clock was out of reach, synthesis relaxed every other path to the
same miss, and the lanes' products and the output port paths (-37 ps) read
short as well.

Fix
---

Three batches, each synthesized before the next:

1. The sequencer keeps eleven copies of the phase register for each engine,
   one for the context fields' loads, one for each unit's operand select,
   the adder tree's mask and the result words, and one for each of the four
   lanes. They move exactly as ``phase_hot`` does. The sums of squares clear
   single squares by the mask and add all eight in one tree (commit c4dab21).
2. The sums-of-squares and vector units register their operands before the
   products. ``SUMSQ_LATENCY`` and ``VECTOR_LATENCY`` went from 2 to 3 and the
   schedule was regenerated. A group now takes 115 cycles instead of 109, and
   an engine holds eight groups in flight instead of seven (commit 252bd1f).
3. The lane registers ``u_im`` with the sign that each part of the complex
   product takes in the current mode. Its second stage then adds the two
   products of each half of ``b`` in one tree, and the third stage only joins
   the halves. Four sums replace eight products, which saves 438 registers
   (commit 50cf662).

The model has no latency, so the test vectors stand. After each batch
``test-arith``, ``test-engine``, ``check-schedule``, ``test-partition`` and the
three lint targets passed. A lane with the sign of ``u_im`` left fixed failed
3,579 of 8,632 lane vectors. ``make bench-sim`` passed all nine runs at the
end (8.000 cycles a tone in the workload run), ``test=registers`` included.

Results
-------

Synthesis at four lanes, by the estimate. The speed column is the period that
a build with ``SYNTH_GOAL=speed`` reaches.

=========================  ======  =========  ==========  ==========  ==========
RTL                        Cells   Registers  Area (um2)  Slack (ps)  Speed (ps)
=========================  ======  =========  ==========  ==========  ==========
5540a3c (before)           76,080  14,820     21,102      -149        907
c4dab21 phase copies       83,902  14,996     21,700      +4          740
252bd1f operand registers  80,811  15,811     21,651      +5          649
50cf662 lane sums          79,727  15,373     21,481      0           710
=========================  ======  =========  ==========  ==========  ==========

The cells of the first batch came mostly from faster products, because the
build then had to meet 833 ps where before it had aimed at the missed clock.
Registering the operands gave the products a whole cycle and took 3,091 cells
back. The final netlist has 4.8% more cells and 1.8% more area than before.

Placement of the final netlist with ``make place-partition`` (placement
settings of commit 50cf662, ideal clocks):

=========================  ========  ========  ==========  ===========
RTL                        WNS (ps)  TNS (ps)  Area (um2)  Utilization
=========================  ========  ========  ==========  ===========
5540a3c (before)           -72.0     -6,202    23,362      65.3%
50cf662                    +52.5     0         23,767      66%
=========================  ========  ========  ==========  ===========

The four latest placed paths are all inside arithmetic units::

    u_lane.im_low_2[16]       -> u_lane.product_im_3[23]        52.5
    u_sumsq.x_im_0[21]        -> u_sumsq.square_im[77]          54.2
    u_lane.u_im_re_1[12]      -> u_lane.re_high_2[29]           54.6
    u_root.correction_3[1]    -> u_root.newton_low_4[23]        56.8

At eight lanes the same RTL meets 833 ps by the estimate with 142,133 cells,
where the RTL of commit 5540a3c missed it by 187 ps with 138,024 cells (the
first synthesis, at commit a1f3ffd, missed it by 104 ps with 145,074). Its
speed build reaches 757 ps.

Margin
------

The normal build trades every spare picosecond for area, so its slack at
833 ps stays near zero whatever the RTL allows. The margin was therefore read
in two other ways. The speed build reaches 710 ps, which leaves 123 ps. A
normal build against a copy of the constraints with a 773 ps clock meets it with 85,132 cells, so a netlist
with 60 ps in hand at 833 ps is within reach of this RTL at about 5,400 more
cells than the normal build.

Not checked
-----------

Hold, the clock tree and routing were not run. The placement ran while the
floorplan and power grid scripts carried uncommitted edits in the work tree,
so its figures are indicative. The SRAM has a typical view only, so every
figure rests on an estimate for it. The eight-lane netlist was not placed.
