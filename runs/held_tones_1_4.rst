Held tones and the second top of release 1.4
============================================

A burst that stopped short of a multiple of four tones while the other
channel-buffer bank was still draining left its last tones in the filling
bank. With ingress then disabled, no rule of the channel buffer could close
that bank, so TONES_OUT stayed below TONES_IN. The RTL now closes the filling
bank once ingress is disabled, the unpacker holds no beat and the other bank
has drained (*Charoite-QRD specification*, section Channel buffer). The change
lies in the top alone, so the top was laid out again on the partition of
release 1.4, which was rebuilt as it stands.

Cause and test
--------------

``make test-ingress-stop`` drives the top through its ports with the input
that shows the hold: a 64-tone burst with ``ingress_last`` and ``egress_ready``
low, a 6-tone burst without it, a write of 0 to CONTROL 5,000 cycles later and
the counters read 20,000 cycles after that. Two further scenarios continue the
unterminated burst after ingress is enabled again, and stop a 151-tone burst
while the other bank still drains. The bench runs at ``LANES`` = 4 and 8.

=================================  ================================  ==============
Scenario                           Commit 2e3b7f3                    Commit fe8e909
=================================  ================================  ==============
A, 64 + 6 tones, stop              TONES_OUT 64 of 70, 2 quads held  pass
B, burst continued after the stop  held quads leave with its tones   pass
C, 151 tones, stop while draining  16 of 38 quads held (6 at 8)      pass
=================================  ================================  ==============

The twelve runs of the top-level bench pass in both simulators on commit
fe8e909, and so do the unit benches of the top, the gate-count benches and
the model's stream check, which now covers stops.

Layout
------

Synthesis of the new RTL gave 24,663 cells at the top. The first layout (top
flow of commit 291f6de) met every check but one: ``make clock-slew`` read
60.4 ps at SS on ``clkbuf_leaf_2__14067_/A`` against 60 ps.

::

    corner      pins     max  at sinks  limit     over  worst pin
    SS         94565    60.4      48.3  60           1  clkbuf_leaf_2__14067_/A

That pin is one of two leaf buffers that a BUFx24 of the east strip drove 105
and 72 um away, through many layer changes between M5 and M7. The tree's
repair had no larger buffer to give it. Clock nets that read over 55 ps at SS
on the routed wires now get a larger driver or, behind a driver of the
largest size, a BUFx24 halfway to each such load
(``flow/top/routed_clock_slew.tcl``). Two trials came before it: one BUFx12f
halfway to the loads' centre read 64.8 ps on a net whose two loads lay 183 um
apart on either side of it, and a BUFx24 there read 57.4 ps. With a BUFx24
for each load over the aim, both nets fell under 55 ps.

The repair first ran inside the hold ECO (commit 1effcf6). Sign-off's frozen
check of the ECO configuration then failed, because the ECO may not change
the clock tree of the routed top::

    FAIL  frozen       4 of 5 items passed
          fail clock_tree: 4 changes: clkbuf_leaf_18__14069_ (... is BUFx12f_ASAP7_75t_L
          on clock_slew_repeater15047.Y ...), clock_slew_repeater15047 (added), ...

From commit 5f1e95b the repair is a stage of its own on the routed top,
ahead of the hold ECO, and the frozen table starts from its output. It added
the same two repeaters.

=========================================  ==============  ==============
Figure                                     Commit 291f6de  Commit 5f1e95b
=========================================  ==============  ==============
Clock slew at SS, worst tree pin           60.4 ps         52.4 ps
Clock slew at TT and FF                    58.8, 59.5 ps   45.8, 44.7 ps
Latest clock sink at SS                    620.0 ps        626.4 ps
Skew over all sinks                        65.2 ps         71.5 ps
Top setup at SS, flow                      0.0 ps          0.0 ps
Top hold at FF, flow                       12.7 ps         12.7 ps
Worst spare reach of a reg_clk flop        28.51 um        28.51 um
=========================================  ==============  ==============

The final top also passes the routed checks of both modes, flat timing (0.0
ps setup at SS through three scan lockups that borrow, +12.7 ps hold at FF),
the scan shift of all eight chains (9,178 to 9,183 flops), the four-state
reset runs, the SLVT share (8.6% over the block), utilization, the floorplan
and scan chain check, and the spare check. The hand-off views built from it
agree with the routed top within 5.0 ps at every corner, the asynchronous
reset inputs apart.

Spare check
-----------

On the layouts of commit 0365493 one front-end flop lay 31.86 um from its
second ``reg_clk`` spare, and the final top's spare check passed under an
open key that demoted every reach miss, of any rule, cell or distance. The key
now takes the rule, the instance and a bound, and every other finding fails.
``make check-spares-open-fault`` leaves the groups that placement added out of
the final top, names the dense nand2 miss that follows (49.92 um), and passes
only when that miss alone is open, the dense inv rule still fails, and a bound
of 49.91 um fails the miss again. The new final top meets the ``reg_clk``
spare flop rule at 28.51 um, so the pending row ``spares_top_final`` and the
key in ``check-spares`` were removed.

Sign-off
--------

Both levels were signed off one at a time with ``--record`` on the layouts of
commit 5f1e95b, the top with the ingress stop bench as an extra bench (from
commit 9e901a9).

* ``qrd_partition``: SIGNOFF OPEN, 27 checks passed, with the same figures
  as the run of the layouts of commit 0365493 (47.032 mW, setup +2.1 ps at
  SS, hold +13.7 ps at FF); open ``electrical``, the two scan enable pins of
  lane 0 at 320.2 and 320.0 ps against 320 ps at SS; peak memory 19.8 GiB over
  70.0 minutes.
* ``charoite_qrd``: SIGNOFF OPEN, 28 checks passed; open ``goals``, where the
  clock power reads 4.209 mW against 4.2 mW (4.469 mW on the layouts of
  commit 0365493), and ``levels``, behind the partition. The block draws
  219.996 mW and the top's logic 11.530 mW; setup 0.0 ps at SS through the
  scan lockups that borrow, hold +12.3 ps at FF, IR drop 0.77% (VDD) and
  0.68% (VSS); mutants 26 of 30 and 18 of 20 with the extra bench; peak
  memory 18.8 GiB over 105.8 minutes.

::

    OPEN  goals        4 of 5 items passed, 0 s
            fail clock_power_mw: 4.2091 (at most 4.2) [open: ...]
    SIGNOFF OPEN charoite_qrd (not signed off): 28 passed; open: levels, goals

A run of the same top layout whose repair still sat in the hold ECO (commit
1effcf6) had ended SIGNOFF FAIL on ``frozen``, on ``mutants`` (25 of 30
caught by the design's own bench) and on ``levels``, since the partition had
not yet been signed off on this machine.

Not run
-------

No ``make signoff`` from an empty build was run, and the two sign-off runs
read layouts that ``make`` had built in this machine's build folder. The
survivors of the top's mutant draw got no new tests but the one of the
distribution's padding flag. CI was run on a clean clone of commit 5f1e95b
beside both sign-off runs: 42 steps passed, and ``bench-verilator`` failed
on 43 s of wall time against 40 s; the check counts the runs' processor time
from commit d800233, 33.6 to 37.8 s for the same runs.
