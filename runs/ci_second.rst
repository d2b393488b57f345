CI run at four lanes
====================

``.ci/run`` was run on a clean clone of commit dc24f17 (``LANES`` = 4) with an
empty home folder. It ended with ``18 passed, 0 failed`` after about 41
minutes, of which the mutant runs of both levels took 15 (572 s at the top,
332 s at the partition, 8 threads each). That is over the 30 minutes aimed at
and well inside the 180 allowed.

=====================  ==========================================================
Step                   Result
=====================  ==========================================================
signoff-design         design and bench pass at both levels, 11 runs, 8.0 cycles a tone
synth-partition        78,437 cells, SLVT 3.1%
synth-top              24,596 cells, SLVT 0.1%
place-partition        WNS +63.6 ps, TNS 0, 15,372 flops swapped to scan flops
place-top              WNS +62.0 ps, TNS 0, 11,725 flops swapped
check-slack            no negative placed slack at either level
signoff-early          placement, exceptions, constrained and sdc pass at both levels
check-floorplan        passes at both levels
bench                  11 runs pass in the simulator and in Verilator (30 s of 40)
signoff-mutants        top 27 of 30 and 18 of 20, partition 26 of 30 and 16 of 20
unit tests             every target passes
=====================  ==========================================================

The mutants that survive are listed in ``signoff/pending`` with the reason
that no port shows them. Before the idle latency check was added to the
bench, the partition caught 25 of 30 and failed its bar of 85%. The survivor
that the check now catches made each partition's tone interval run from the
end of the reset instead of from the first word of its first tone::

    survivor 13 (all): rtl/qrd_partition.sv:84: u_engine.u_sequencer.first_word stuck at 1

Not run
-------

Coverage, gate-level simulation, equivalence, crossings and everything after
placement (clock trees, routing, extraction, hold) are not in CI yet.
