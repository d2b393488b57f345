First whole CI run
==================

``.ci/run`` was run on a clean checkout of commit da5ae3e (``LANES`` = 8) with ``THREADS=4``
and ``PLACE_THREADS=4``. It ended with ``16 passed, 0 failed`` after
10 minutes 25 seconds, which is inside the 30 minutes aimed at.

=====================  ==========================================================
Step                   Result
=====================  ==========================================================
check-lists            both RTL file lists match ``rtl/``
signoff-design         design and bench pass at both levels (9 runs, 4.0 cycles a tone)
synth-partition        145,074 cells, estimate 104 ps short, SLVT 8.8%
synth-top              24,870 cells, estimate met, SLVT 0.2%
place-partition        WNS -63.5 ps, TNS -16,088 ps, 32,582 um2, 67% utilization
place-top              WNS -268.4 ps, TNS -676.4 ps, 214,816 um2
signoff-early          lock, sdc, constrained, exceptions and taps pass at both levels
check-floorplan        partition 0.674 utilization, top 0.389, no cell in a halo
unit tests             all nine targets pass
=====================  ==========================================================

The partition's early run took 260 s of the total. The top's early run timed
the partitions by their ports alone, because only the slow view of the placed
partition exists, and the top was placed against that view.

Not run
-------

Mutants, coverage and the equivalence of the placed netlists with the RTL are
not yet in CI. Routing is not in the flow yet, so the run stops at placement.
