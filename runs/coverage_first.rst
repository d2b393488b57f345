First coverage run
==================

Sign-off counts the lines and branches of the RTL that the eleven runs of the
top-level bench reach together, with all instances of a module counted as
one. Both arms of every ``if`` and ``?:`` and every case item are branches.
The partition has no bench of its own. It is measured through
``u_partition_0`` of the same bench, as ``designs/qrd_partition.json`` sets.
Each level must reach 90% of its lines and 90% of its branches.

``make coverage`` runs the check at both levels, with two threads each, into
``$(SIGNOFF_OUT)/charoite_qrd.coverage`` and
``$(SIGNOFF_OUT)/qrd_partition.coverage``. It fails when either level fails
and takes about three minutes.

First measurement
-----------------

The first run, on commit 6696a31, passed at both levels. The top missed two
branches::

    lines 99.764 % (at least 90), 847 of 849 covered; not rtl/qrd_result_merge.sv:67, rtl/qrd_result_merge.sv:68
    branches 99.363 % (at least 90), 312 of 314 covered; not rtl/qrd_result_merge.sv:67 (if), rtl/qrd_sync.sv:27 (cond_then)

The first is the lane alignment flag of the result merge. The second is the
test-mode bypass of the reset synchronizers, which no run reached because
every run held ``scan_mode`` low.

Test mode in the bench
----------------------

The run ``reset_full`` now ends with three more rounds in test mode (a core
reset, a register reset and both, each with the egress FIFO full and traffic
checked after it), followed by a register reset at each of 32 ``clk`` cycles
after a read request rises. In test mode each reset pin bypasses its two
synchronizer stages, so every step of the reset sequence comes two edges
earlier. The bench expects ``ingress_ready``, ``egress_valid`` and ``reg_ack``
low from the first edge into a reset, and closed until edge 4 (``clk``) or
edge 3 (``reg_clk``) after the release. A read cut by a register reset may
still be performed, but only as that read, and CONTROL must keep its value.
``scan_mode`` changes only while both resets have long been released, so the
change moves no synchronizer output.

In test mode nothing absorbs a pin change that meets a clock edge, so in these
rounds the bench changes ``reg_rst_n`` at least 300 ps from a rising
``reg_clk`` edge and ``rst_n`` in the middle of the ``clk`` high phase.

Two copies of the RTL were run through ``reset_full`` in the simulator to see
the new checks fail:

===============================================  ==========================================================================
Copy                                             First error
===============================================  ==========================================================================
``qrd_sync`` ignores ``bypass``                  ``ingress_ready high 2 edges into core reset, scan_mode 1`` (and ``egress_valid``)
register synchronizer bypass tied low            ``reg_ack high 3 edges into register reset, scan_mode 1``
===============================================  ==========================================================================

The run grew from 5,084 to 10,345 cycles. The Verilator runs took 29 s
together before and after the change, against the 40 s of ``design.json``.
All eleven runs pass in the simulator and in Verilator, and sign-off's
``lock``, ``design`` and ``bench`` checks pass.

Results
-------

=================  =====================  =====================  =====================  =====================
Level              Lines before           Lines after            Branches before        Branches after
=================  =====================  =====================  =====================  =====================
``charoite_qrd``   847 of 849 (99.76%)    847 of 849 (99.76%)    312 of 314 (99.36%)    313 of 314 (99.68%)
``qrd_partition``  484 of 484 (100%)      484 of 484 (100%)      183 of 183 (100%)      183 of 183 (100%)
=================  =====================  =====================  =====================  =====================

Sign-off left 24 points uncounted at each level, in constant functions and in
code that constants switch off.

``make coverage`` was seen to fail at each level in turn, with a copy of that
level's configuration whose only run names an unknown test::

    ERROR coverage     1 of 2 items passed, 90 s
            error run: run test=none of charoite_qrd_tb does not pass: BENCH FAIL: 1 errors, after: ERROR cycle 28 (23325 ps): unknown test none
    make: *** [mk/coverage.mk:11: coverage] Error 1

The mutants were run once more at each level after the change, with four
threads. The top caught 27 of 30 and 18 of 20 (863 s), the partition 26 of
30 and 16 of 20 (609 s), the same counts as before, and the survivors are
those that ``signoff/pending`` already lists. A second run at commit 5a9fb61,
after the bench stopped checking ``scan_out``, gave the same counts and
survivors.

Remaining miss
--------------

``rtl/qrd_result_merge.sv`` lines 67 and 68 raise the lane alignment flag when
a lane carries another quad or word index than lane 0. The four partitions
run in lockstep, because they leave reset through equal pipeline depths and
each starts its tone interval from word 0 of the same quad, so no input at
the ports of the top reaches this branch. An extra bench of the top would be
limited to the same ports. The merge unit bench shows the flag firing, and
``signoff/pending`` lists it as ``bench_lane_mismatch``. No exclusion was
added, because both levels pass without one.

Not checked
-----------

``scan_en`` is still low in every run, so the test enable of the clock gates
is not simulated. The counters are not run to their wrap at 2^32. Coverage is
measured on the RTL only. The bar is loose for this design, because a clocked
block counts as reached whenever its clock runs: in the simulator's raw counts
each run alone already reaches 96.6% to 97.3% of the line points, so the
checks of each run, not the percentage, show which functions are verified.
