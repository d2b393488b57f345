Release 1.3
===========

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean clone of commit
a66ec11, with an empty HOME, beside a CI run of the same commit in its first
half hour. It synthesized both levels, built the partition and the top of
release 1.2 with its hold ECO to GDS, checked those layouts against the
release run of 1.2, made the patched copy of release 1.3 and its netlist,
ran the metal-only ECO on the 1.2 top and wrote its GDS. It then ran the
sign-off command on ``qrd_partition`` and on the 1.3 top
(``signoff/charoite_qrd_1_3.toml``) one after the other, each under
``scripts/memory_peak.py``, and the project's scripts after them. The whole
run took 127.4 minutes and ended with exit status 0, and no step was run
again by hand.

::

    release base: build/layout/charoite_qrd_eco/final.def 5214de04...1d1f, as in release 1.2
    release base: build/layout/qrd_partition/final.def 0f5a5202...72f2, as in release 1.2
    release base: build/layout/charoite_qrd_eco/final.gds 354d9f9e...43bd, as in release 1.2
    release base: build/layout/qrd_partition/final.gds f46b8b58...816b, as in release 1.2
    SIGNOFF PASS qrd_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    memory peak: 22.3 GiB over 41.4 min, exit 0 (build/signoff/qrd_partition.memory)
    SIGNOFF PASS charoite_qrd_1_3: 30 passed; not applicable: antenna, rebuilt, faults, record
    memory peak: 21.6 GiB over 63.8 min, exit 0 (build/signoff/charoite_qrd_1_3.memory)

The base of release 1.3 is release 1.2 as its release run built it. The
final DEFs of both levels are the same files, with the SHA-256 sums of
``eco/release_1_3/base.sha256``::

    5214de04587b07299bb1856ef57d6689a285b8af1fde0bc5fd23180bd1875d1f  charoite_qrd_eco/final.def
    0f5a5202fd9c5d8e84236dad9ed615ad63f13d846912b9176533ec34991472f2  qrd_partition/final.def

The GDS files differ from those of the 1.2 release run only in the write
times that each GDS library and cell carries (443 time records in the top,
274 in the partition). With those set to zero (``scripts/gds_digest.py``),
both give the digests of the 1.2 release run, 354d9f9e...43bd for the top
and f46b8b58...816b for the partition. The raw sums of this run's files are
268d5580...6f79 and d6bb01f8...0c36, and those of the 1.2 release run
b1580c49...c45c and fa8b7e15...c7f3. ``make release-checksums`` failed, as it
must, when one expected sum was changed by hand.

The final DEF of the 1.3 top (SHA-256 fb5755dc...) is the same file as the
working build's, from which the hand-off figures of the run record
*Metal-only ECO of release 1.3* come.

The two sign-off runs took 22.3 and 21.6 GiB at their peaks, and so ran one
at a time. The 1.3 top's run includes its ``[frozen]`` table against the
final top of release 1.2 and its goals. Its figures were written to
``runs/signoff.csv`` by this run; the partition's are those of release 1.2.
A first attempt of the same command on commit 1ad5356 stopped at once, since
the sign-off command refuses ``--record`` where the environment names CI, and
its project scripts found no ECO database, which ``make signoff`` did not
yet build (commit 84bad25). A second, on commit 84bad25, was stopped in its
first minutes when the layout checks of the ECO stage moved into a hook of
``tools/`` (commits fbcad73 and a66ec11). Neither's layouts were used.

========================  =================  ==================
Figure                    ``qrd_partition``  ``charoite_qrd_1_3``
========================  =================  ==================
Setup slack (SS)          +12.2 ps           0.0 ps
Hold slack (FF)           +12.1 ps           +11.4 ps
Static IR drop, VDD       0.30%              1.32%
Placed cells              96,080             39,366
Power (TT, workload)      80.3 mW            378.9 mW
Mutants caught            86.7%, 80.0%       90.0%, 90.0%
Lines, branches           100%, 100%         99.8%, 99.7%
Cycles a tone             8.0                8.0
Cells added, removed,     --                 0, 0, 0, 0
resized, moved
Nets routed again         --                 48
========================  =================  ==================

The top's setup slack is that of the scan lockup latches, which borrow at SS
and at TT; no flop path misses.

Scripts
-------

========================  =================================================================
Script                    Result
========================  =================================================================
``check-route``           both levels, both modes, no fault: partition +11.1 ps setup and
                          +9.9 ps hold, 1.3 top 0 ps setup (lockups) and +11.6 ps hold
``test-scan``             every chain of the partition and of the block shifts 100 bits
                          with none wrong (1,921 to 1,922 and 9,150 to 9,154 flops)
``test-reset-x``          passes at RTL and on the netlists
``flat-timing``           0.0 ps setup at SS (four lockups borrow), +11.6 ps hold at FF
                          in both modes, +57.2 ps setup at TT
``clock-report``          611.0 ps at most against 650 ps, skew 99.3 ps against 120 ps;
                          the top's share to the partition roots 270.1 to 275.5 ps
``clock-slew``            57.0 ps at SS against 60 ps, 43.2 ps at TT, 42.3 ps at FF
``check-targets``         SLVT 11.6% partition, 2.9% top, 10.8% block; partition core
                          67.4%, west strip 31.3%, east strip 59.4%; drop 0.30% and
                          1.32% on VDD, summed 1.61% (VDD) and 1.44% (VSS) against 3%;
                          bus cycles 4 and 2
``check-spares``          partition placed and final, the top placed and after its hold
                          ECO as in release 1.2; the 1.3 top with 19 spares in use, the
                          others within 27.5 to 53.4 um kind by kind
``check-spares-fault``    the check fails with group g010 left out of the partition
``equiv-release``         the ECO netlist equals the patched RTL (exit 0)
========================  =================================================================

Not run in this run: ``make handoff`` (run record *Metal-only ECO of release
1.3*, from the working build of the same layouts), ``make bus-plan``, and the
earlier releases (``make signoff RELEASE=1.2``, ``1.1`` or ``1.0``), whose
sign-off was last run by their own release runs.
