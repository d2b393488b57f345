Release 1.3 rebuilt from its own commit
=======================================

``make signoff RELEASE=1.3`` clones the repository into
``build/release_1.3``, checks out commit a66ec11 and runs that commit's
``make signoff`` there, the command of the release run of 1.3 (run record
*Release 1.3*) without ``--record``. It rebuilds the 1.2 base and checks it
against the 1.2 release run's checksums, makes the patched copy of 1.3, its
netlist, the ECO and its GDS, signs off ``qrd_partition`` and the 1.3 top one
after the other, and runs the project's scripts. It was run twice, each time
on a clean clone with an empty HOME, beside the work on the 1.4 base and CI
runs of the tree.

First rebuild, commit 32a6a83
-----------------------------

The layouts came out as the same files as those of the release run, at both
levels and at every stage that the release keeps::

    fb5755dc...2715  charoite_qrd_1_3/final.def
    5214de04...1d1f  charoite_qrd_eco/final.def
    a6d2216c...7bf6  charoite_qrd/final.def
    0f5a5202...72f2  qrd_partition/final.def
    SIGNOFF PASS qrd_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    memory peak: 20.1 GiB over 41.5 min, exit 0 (build/signoff/qrd_partition.memory)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for charoite_qrd_1_3: run once with --record, and commit it
    SIGNOFF FAIL charoite_qrd_1_3 (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults
    memory peak: 21.9 GiB over 63.1 min, exit 1 (build/signoff/charoite_qrd_1_3.memory)

Every other check of the top passed, its power and instance tables among
them, which are identical to the release run's (run record *Where the power
goes*). The release run had written the top's row into ``runs/signoff.csv``
with ``--record``, and that file was committed after the release commit
(b8d622a), so the release's own tree holds no row for the 1.3 top. The
partition's row was already there from release 1.2. The lock check has
nothing to judge in the nested clone, which has no locked limits beside it.
The run was stopped during the project's scripts, since the next one repeats
them.

Commit f079d2b makes the release tree take ``runs/signoff.csv`` from the
commit that recorded each release run (b8d622a for 1.3, and a297dce,
0856518 and 22578a6 for 1.2, 1.1 and 1.0). Sign-off's record check then holds
a rebuild to the release run's figures within 2%, which ``--record`` would
instead have overwritten. Only the 1.3 rebuild was run with it.

Second rebuild, commit f079d2b
------------------------------

The second rebuild ran the same command on a clean clone of commit f079d2b,
from 04:50 to 06:57, 127.1 minutes, and ended with exit status 0. No step
was run again by hand.

::

    git -C build/release_1.3 checkout -q --detach a66ec11314754235583a8d77dc2d6ec3a03cf4fe
    git -C build/release_1.3 checkout -q b8d622a40dc495382e4d33f97b80f2ca6001c83f -- runs/signoff.csv
    release base: build/layout/charoite_qrd_eco/final.def 5214de04...1d1f, as in release 1.2
    release base: build/layout/qrd_partition/final.def 0f5a5202...72f2, as in release 1.2
    SIGNOFF PASS qrd_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    memory peak: 20.9 GiB over 42.4 min, exit 0 (build/signoff/qrd_partition.memory)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS charoite_qrd_1_3: 30 passed; not applicable: lock, antenna, rebuilt, faults
    memory peak: 20.9 GiB over 62.6 min, exit 0 (build/signoff/charoite_qrd_1_3.memory)

The final DEFs of all four stages are the same files as those of the release
run of 1.3 and of the first rebuild (SHA-256 fb5755dc...2715 for the 1.3 top,
5214de04...1d1f for the 1.2 top after its hold ECO, a6d2216c...7bf6 before
it, and 0f5a5202...72f2 for the partition), and the GDS digests of the 1.2
base match the 1.2 release run's. The record check held every main figure of
both levels within 2% of the release run's recorded ones.

=========================  ==================  ==================  ==================
Figure                     Release run         Second rebuild      Second rebuild
                           (both levels)       ``qrd_partition``   ``charoite_qrd_1_3``
=========================  ==================  ==================  ==================
Verdict                    PASS, PASS          PASS (27 checks)    PASS (30 checks)
Setup slack (SS)           +12.2, 0.0 ps       +12.2 ps            0.0 ps
Hold slack (FF)            +12.1, +11.4 ps     +12.1 ps            +11.4 ps
IR drop                    0.30%, 1.32%        0.30%               1.32%
Power (TT, workload)       80.300, 378.928 mW  80.300 mW           378.928 mW
Peak memory                22.3, 21.6 GiB      20.9 GiB            20.9 GiB
=========================  ==================  ==================  ==================

The project's scripts passed as in the release run: the routed checks of
both levels, the scan shift through every chain (9,150 to 9,154 flops a top
chain), the four-state reset runs, flat timing (0.0 ps setup at SS with four
scan lockups borrowing, +11.6 ps hold at FF), the clock report (every sink
within 611.0 ps, skew 99.3 ps), clock slew (57.0 ps at SS against 60 ps),
the targets, the spare checks and their fault run, and the equivalence of
the ECO netlist with the patched RTL.

The lock check had nothing to judge in either rebuild, since the nested
clone has no locked limits beside it; the limits files of commit a66ec11 are
the locked ones, which the release run's lock check compared.
