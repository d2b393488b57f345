Release 1.1
===========

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean clone of commit
95c98b5. It synthesized both levels, built the partition, the top and the
top's hold ECO of release 1.0, then the patched copy of release 1.1, its
synthesis and the functional ECO on the routed top, all to GDS, in 13
minutes. It ran the sign-off command on ``qrd_partition``, then on the top
of release 1.0 (``signoff/charoite_qrd_eco.toml``) and on the top of release
1.1 (``signoff/charoite_qrd_1_1.toml``) side by side, and then the project's
scripts on both releases side by side.

The partition and the top of release 1.0 passed. The sign-off run of the 1.1
top was killed by the kernel's out-of-memory killer five minutes after it
started (its main process held 11.4 GB), while the two top runs shared the
machine with the last sign-off run of the first attempt below. It left no report, so the
1.1 scripts that read one failed and ``make signoff`` ended with exit status 2
after 135 minutes. Every other script passed. In the same clone,
``make signoff-release SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record``, the command
of that step, and then ``make release-scripts`` were run again with nothing
else on the machine: the 1.1 top passed all 30 of its checks in 34 minutes and
renewed ``runs/signoff.csv`` with its figures, and ``make release-scripts``
passed every script of release 1.1 in 11 minutes, the drop check now on the
1.1 top's report.

::

    SIGNOFF PASS qrd_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS charoite_qrd: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS charoite_qrd_1_1: 30 passed; not applicable: antenna, rebuilt, faults, record

Two top runs side by side need about 30 GB, which the 47 GB of this machine
hold only when no other sign-off run is on it.

The final DEFs of release 1.0 are the same files as in the release run of
commit a04528a (run record *Release 1.0*). The 1.1 top's DEF is the same file
in both attempts and in the working build, from which the run record
*Functional ECO of release 1.1* and the hand-off views take their figures.

=====================  =================  ================  ==================
Figure                 ``qrd_partition``  ``charoite_qrd``  ``charoite_qrd_1_1``
=====================  =================  ================  ==================
Setup slack (SS)       +29.3 ps           0.0 ps            0.0 ps
Hold slack (FF)        +2.0 ps            +13.8 ps          +13.8 ps
Static IR drop         0.29%              1.31% VDD         1.31% VDD
Placed cells           90,658             37,718            37,831
Power (TT, workload)   80.1 mW            377.3 mW          377.4 mW
Cycles a tone          8.0                8.0               8.0
=====================  =================  ================  ==================

The tops' setup slack is that of the scan lockup latches, which borrow at SS
and at TT; no flop path misses. For release 1.1 the frozen check counted 121
cells added, 8 removed, none resized or moved and 1,324 nets rerouted, within
the goals of its configuration.

First attempt
-------------

The same command on a clean clone of commit 0a1eedc built the same layouts
and signed off the partition, but the 1.1 top failed sign-off's design check,
which allows at most 12 bench runs::

    FAIL  design       13 of 14 items passed, 191 s
            fail bench/runs: 15 runs (at most 12)
    SIGNOFF FAIL charoite_qrd_1_1 (not signed off): 29 passed; failed: design; not applicable: antenna, rebuilt, faults, record

Its other 29 checks passed, DRC among them. The four new runs of the 1.1
bench were folded into one, ``after_last``, with the same four parts, which
makes 12 (commit 95c98b5). CI on a clean clone of commit 2485a60 had failed
the same way (38 passed, 1 failed), and on commit ca7c3ca it passed (39
passed, 0 failed, 33 minutes beside this run). The first attempt's top run
of release 1.0 was stopped to free memory, so its 1.0 scripts did not all
pass; its 1.1 scripts passed but for the drop check, which had no report.

Scripts
-------

=====================  ===================================  ===================================
Script                 Release 1.0                          Release 1.1
=====================  ===================================  ===================================
``check-route``        both levels, both modes, no fault;   the same; top 0 ps setup, +14.1 ps
                       top 0 ps setup, +14.1 ps hold        hold
``test-scan``          every chain shifts 100 bits with     the same; chain 3 has 9,155 flops
                       none wrong (9,149 to 9,154 flops)
``test-reset-x``       passes                               passes (patched RTL and netlist)
``flat-timing``        0.0 ps setup at SS (lockups), +8.5   the same
                       ps hold at FF
``clock-report``       555.9 ps at most, skew 61.6 ps       the same, 73,239 sinks
``clock-slew``         56.6 ps at SS                        the same
``check-targets``      SLVT 13.9%, utilization, drop        SLVT 13.9%, utilization, drop summed 1.60% and 1.44%,
                       summed 1.60% and 1.44%, bus cycles   bus cycles 4 and 2
                       4 and 2
=====================  ===================================  ===================================

Not run in this run: ``make handoff`` (run record *Third hand-off views*, from
the working build of the same layouts), ``make bus-plan`` and ``make
coverage`` outside sign-off.
