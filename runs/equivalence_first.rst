Equivalence of the netlists with the RTL
========================================

``make equiv-partition`` and ``make equiv-top`` prove a level's netlist
equal to its RTL with the equivalence checker. The netlist is the router's
``final.v`` by default and any other through ``EQUIV_PARTITION_NETLIST`` or
``EQUIV_TOP_NETLIST``. The reference is the RTL as synthesis reads it, and
both sides lose ``scan_out``, which the stitched chains drive. ``scan_en``
(and ``scan_mode`` at the top) are held at 0, so the proof covers functional
mode only. Registers may be merged or moved (they are not paired one to one),
inferred clock gates count as enables, and the SRAMs are compared at their
pins. At the top the four partitions are black boxes on both sides, and the
check for pulses on clocks and resets is off because the top has two clocks.
Only a proof passes. A difference fails, and so does a run that ends with no
answer.

Synthesis now writes its inner stages beside the netlist, and the check takes
them as hints. The netlist and the register record of both levels came out
byte for byte the same with and without the stages (commit 5a9fb61), so no
later stage changes. The stages take 84 MB for the partition and 40 MB for the
top.

Results
-------

The netlists below were copied into ``build/equiv/``. The synthesized ones
come from the RTL of commit 61e2a18, the layout ones from the flow's builds
that were current at the time of the runs. The tool's own lines are in
``tools/logs/equivalence_first.txt``.

====================================================  ===============  ==========
Netlist                                               Outcome          Time
====================================================  ===============  ==========
Partition, synthesized                                equal            39 s
Partition, written from the placed database           equal            42 s
Partition, routed ``final.v``                         equal            39 to 45 s
Top, synthesized                                      equal            6 s
Top, placed before scan stitching                     refused          0 s
Top, placed with stitched chains                      equal            7 s
Top, a trial netlist with its clock tree              equal            7 s
Top, synthesized from commit f57dfc5                  equal            7 s
====================================================  ===============  ==========

The layout netlists hold tap and filler cells (372,969 in the routed
partition, 9,404 taps at the top), which the checker drops because they have
no function. The top placed before stitching is refused because its scan flops
have open scan inputs, so the top must be checked after stitching, as the
flow now does. The routed top of the flow did not exist yet, so the trial
netlist (from a timing study's layout with a clock tree) stands in for it.

Seen to fail
------------

Each bad netlist is a copy with one two-input AND gate turned into an OR gate
of the same drive.

====================================================  =============================  ==========
Bad netlist                                           Outcome                        Time
====================================================  =============================  ==========
Top, synthesized, ``_28016_``                         different, gate named          46 s
Partition, synthesized, ``_085190_``                  different                      106 s
Partition, routed, ``_085196_``                       no answer, so ``make`` fails   794 s
Partition, routed, ``_085190_`` (AND2x4)              no answer, so ``make`` fails   794 s
====================================================  =============================  ==========

For both synthesized levels the checker named the changed gate as the suspect.
The synthesized partition was checked by hand with the same job before the
make rule existed. Both routed copies ended with no answer: the checker found
registers that differ (the write enable of result SRAM 0 among them) but no
trace to a port within its search, and gave up after 794 s. ``make`` fails on
that outcome as on a difference, but a real fault in a routed partition takes
that long and gives no counterexample. Runs by hand with ``rst_n`` named as
the reset (held 4 cycles) proved the good routed partition in 38 s and found
the difference in the second copy after 1,229 s (at a write data pin of result
SRAM 0), so a counterexample can be had at that cost.

Commit f57dfc5 changed the egress FIFO's clock gating during these runs. The
stitched top placed from the earlier RTL then had no answer against the new
RTL after 487 s (so ``make`` fails), while the top synthesized from the new
RTL passed in 7 s, as did ``make test-reset-x`` on it. A layout therefore has
to be rebuilt after an RTL change before its check can pass.

Not checked
-----------

The routed top of the flow was not checked, nor the block with scan enabled,
which the scan shift test covers. With the pulse check off at the top, a
glitch on a clock or reset and the crossings between ``clk`` and ``reg_clk``
are not looked at. The two targets are not yet steps of ``make ci``.
