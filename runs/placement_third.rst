Placement with the divided result store
=======================================

Both levels were synthesized and placed from a clean export of commit 3f91c7a
with ``make synth-partition synth-top place-partition place-top check-slack
check-floorplan signoff-early picture``. That RTL holds the R words in result
SRAMs 0 to 3 and the reflector words in SRAMs 4 to 7, and the outline is the
one derived at commit 0b6e25e from the netlist after timing closure. Timing is
at the slow corner with the constraints' derates and uncertainty, ideal clocks
and wires estimated from the placement, so the figures are estimates.

==================  ============  ============  ============  =============
Level               Cells         SLVT          Placed WNS    Overflow
==================  ============  ============  ============  =============
``qrd_partition``   78,437        3.1%          +63.6 ps      0.0987
``charoite_qrd``    24,596        0.1%          +62.0 ps      0.0804
==================  ============  ============  ============  =============

TNS is 0 at both levels. The block holds 4 x 78,437 + 24,596 = 338,344 cells
after synthesis, against the plan's 310,000. The partition's cells and SRAMs
fill 62.9% of the core at the floorplan (cells, taps and SRAMs, as the floorplan check counts them), since the outline was sized for the
79,719 cells of commit 0b6e25e. ``make check-floorplan`` and the early
sign-off runs (placement, exceptions, constrained, sdc) passed at both levels.

The latest partition path is a product stage of the reflector vector unit::

    u_vector.w_ys_0[45] -> u_vector.high_re_1[2][26]
    data arrival 709.9 ps, required 773.6 ps, slack +63.6 ps

It is logic (a carry-save tree of full adders), with 190 ps of its arrival
in the select and fan-out in front of the tree. The next path is the
sum-of-squares square stage.

Not run: hold, the clock tree, routing and extraction. The top is timed
against the placed partition's slow view.
