Release 1.2
===========

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean clone of commit
6b8752d, with an empty HOME and nothing else on the machine but a CI run of
the same commit in its first half hour. It synthesized both levels, built the
partition, the top and the top's hold ECO with their spare cells to GDS in
about 8 minutes, and then ran the sign-off command on ``qrd_partition`` and on
the top (``signoff/charoite_qrd_eco.toml``) one after the other, each under
``scripts/memory_peak.py``, and the project's scripts after them. The whole
run took 113.7 minutes and ended with exit status 0, and no step was run
again by hand.

::

    SIGNOFF PASS qrd_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    memory peak: 19.7 GiB over 38.5 min, exit 0 (build/signoff/qrd_partition.memory)
    SIGNOFF PASS charoite_qrd: 30 passed; not applicable: antenna, rebuilt, faults, record
    memory peak: 20.8 GiB over 57.5 min, exit 0 (build/signoff/charoite_qrd.memory)

The peaks are the resident memory of each sign-off run's whole process tree,
sampled every two seconds. Each run alone took under half of the machine's
47 GiB, but together they would take about 40.5 GiB, too close to it beside
anything else, so the two levels run one at a time. The top's run includes
its ``[frozen]`` table against the top before its hold ECO and its goals.

The final DEFs of both levels are the same files as in the working build,
from which the run records *Spare cells of release 1.2* and *Fourth hand-off
views* take their figures. A first attempt of the same command on commit
8f4544d was stopped during the partition's sign-off, after a CI run of that
commit had failed its placed-slack check on the top (the egress port-open
flop, run record *Spare cells of release 1.2*); its layouts were not used.

========================  =================  ================
Figure                    ``qrd_partition``  ``charoite_qrd``
========================  =================  ================
Setup slack (SS)          +12.2 ps           0.0 ps
Hold slack (FF)           +12.1 ps           +13.9 ps
Static IR drop, VDD       0.30%              1.32%
Placed cells              96,080             39,366
Power (TT, workload)      80.3 mW            378.9 mW
Mutants caught            86.7%, 80.0%       90.0%, 90.0%
Lines, branches           100%, 100%         99.8%, 99.7%
Cycles a tone             8.0                8.0
========================  =================  ================

The top's setup slack is that of the scan lockup latches, which borrow at SS
and at TT; no flop path misses.

Scripts
-------

========================  =================================================================
Script                    Result
========================  =================================================================
``check-route``           both levels, both modes, no fault: partition +11.1 ps setup and
                          +9.9 ps hold, top 0 ps setup (lockups) and +14.2 ps hold
``test-scan``             every chain of the partition and of the block shifts 100 bits
                          with none wrong (1,921 to 1,922 and 9,149 to 9,154 flops)
``test-reset-x``          passes at RTL and on the netlists
``flat-timing``           0.0 ps setup at SS (four lockups borrow), +12.9 ps hold at FF
                          in both modes, +57.2 ps setup at TT
``clock-report``          611.0 ps at most against 650 ps, skew 99.3 ps against 120 ps;
                          the top's share to the partition roots 270.1 to 275.5 ps
``clock-slew``            56.8 ps at SS against 60 ps, 43.2 ps at TT, 42.3 ps at FF
``check-targets``         SLVT 11.6% partition, 2.9% top, 10.8% block; partition core
                          67.4%, west strip 31.3%, east strip 59.4%; drop 0.30% and
                          1.32% on VDD, summed 1.61% (VDD) and 1.44% (VSS) against 3%;
                          bus cycles 4 and 2
``check-spares``          both levels, placed and final: partition 1.25% and 1.12%,
                          worst reach 25.9 um; top 2.86% and 2.24%, worst reach 28.8 um,
                          8 revision tie pairs abutting
``check-spares-fault``    the check fails with group g010 left out of the partition
========================  =================================================================

Not run in this run: ``make handoff`` (run record *Fourth hand-off views*,
from the working build of the same layouts), ``make bus-plan``, and the
earlier releases (``make signoff RELEASE=1.1``), whose layouts were last built
by the release run of release 1.1.
