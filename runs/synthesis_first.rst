First synthesis of both levels
==============================

Both levels were synthesized at full size from the RTL of commit a1f3ffd with
``make synth-partition synth-top``: the partition on its own against
``constraints/qrd_partition.func.sdc``, and the top against
``constraints/charoite_qrd.func.sdc`` with the four partitions as black boxes.
Slow-corner LVT and SLVT cells were used, registers keep their RTL names, and
no flop without a scan twin was allowed.

Results
-------

=======================  ========  =========  ==========  ==========  ======
Level                    Cells     Registers  Area (um2)  Slack (ps)  SLVT
=======================  ========  =========  ==========  ==========  ======
``qrd_partition`` (8)    145,074   23,355     29,258      -104        8.8%
``charoite_qrd``         24,870    11,725     15,485      1           0.2%
Block, four partitions   605,166   105,145    132,517
``qrd_partition`` (4)    75,117    14,258     20,922      -121
=======================  ========  =========  ==========  ==========  ======

Areas include the eight ``fakeram_256x128`` of each level (11,008 um2). The
slack is by the synthesis's estimate of the layout. The row at four lanes is a
trial with ``LANES`` set to 4 in a copy of the package, from a slightly older
RTL, and is not built by make.

A clean checkout of that commit gave the same figures under CI. The partition at eight lanes is twice the plan's 70,000 cells. The working
store alone holds 9,612 register bits and the update array 4,468, which makes
23,355 registers in all. This exceeds the 110,000 cells that one sign-off run
fits on this machine, so a full sign-off of the partition at eight lanes is
not expected to finish. At four lanes the partition is 75,117 cells.

The partition's core logic needs about 29,300 um2 before scan, the tree and
repair, which is 75% of the 260 x 150.12 um outline now in the floorplan, against
a planned 63%.

Timing
------

The latest partition path runs from the sequencer's one-hot phase register
(``u_engine.u_sequencer.phase_hot``) into the reflector vector unit
(``u_reflector.g_engine[0].u_vector.high_im_1``). Each unit alone met 833 ps
with over 200 ps of headroom, so the miss comes from the control fan-out
across the engine, not from the arithmetic. Copying ``phase_hot`` per unit,
or registering the select beside each unit, is the expected fix. A build
aimed at speed, on the RTL of a few commits earlier, still read -138 ps on
the same kind of path.

Before the tree exists the port budgets count from the plain clock, and the
first build charged the estimated tree depth to every port path. The output
register to ``out_data`` then read a 31 ps miss. The synthesis now sets a zero
clock latency, so ports count from the registers' edge as the budgets do.

The top meets 833 ps. Its latest path runs from the unpacker's read pointer to
the enable of an inferred clock gate.

Clock gates
-----------

The RTL's own clock gates (244 in the partition, 140 at the top) take
``scan_en`` on their test pin. Synthesis infers a further 21 in the partition
and 20 at the top, whose test pin it ties low. The scan flop swap after the
floorplan joins those pins to ``scan_en`` (21 and 20 gates in the CI run).

Four lanes
----------

``LANES`` was then set to 4 in the package, because eight lanes do not fit one
sign-off run. At commit 409fa07 the partition came to 76,080 cells with 14,820
registers and 21,102 um2, 149 ps short by the estimate on a lane's complex
product (``u_lane.u_im_1`` to ``u_lane.ir_low_2``), with 4.5% SLVT. The top
came to 24,592 cells and 15,471 um2, which makes 328,912 cells for the block.

Not checked
-----------

Hold was not timed. The early sign-off run on each synthesized netlist passed
its constraint checks (lock, sdc, constrained, exceptions) at both levels, but
the top's paths into the partitions were not judged, since no partition view
existed yet.
