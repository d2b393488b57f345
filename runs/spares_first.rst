Spare cells of release 1.2
==========================

Release 1.2 lays both levels out again from the RTL of release 1.1 with spare
cell groups, so that a later fix can be made in the metal layers alone
(*Floorplan*, section Spare cells). ``scripts/spare_plan.py`` lays the
groups on each level's floorplan, ``flow/common/spares.tcl`` creates them in
the placement run after global placement and scan stitching, and
``flow/common/spares_lock.tcl`` fixes them after the run's last
legalization. ``make check-spares`` holds the placed and final layouts to the
plan. The figures below are those of the release run of commit 6b8752d (run
record *Release 1.2*), whose layouts are the same files as the working build's.

Plan and result
---------------

A group holds 17 gates and one scan flop (two ``BUFx4f``, one each of
``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``NAND3x1``,
``NOR3x1``, ``AND3x1``, ``OR3x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``,
``OAI22x1``, ``XOR2x1`` and ``SDFHx1``) and its own ``TIELOx1``. ::

    spare plan qrd_partition: pitch 16.0 um, 60 lattice groups (15 moved), 20 lattice points dropped, 0 groups added for reach
    spare plan charoite_qrd: pitch 24.0 um, 8 lattice groups (3 moved), 161 lattice points dropped, 41 groups added for reach
    spares: 882 cells in 49 groups, 49 flops, 126 cells in regions
    spares: 882 cells fixed, 8 revision tie pairs abutted and fixed
    check-spares charoite_qrd: 8 revision tie pairs checked
    check-spares charoite_qrd: PASS

=========================  ==============  ==============  ==============  ==============
Figure                     Partition 1.1   Partition 1.2   Top 1.1         Top 1.2
=========================  ==============  ==============  ==============  ==============
Spare groups, cells        none            60, 1,080       none            49, 882
Share, placed and final                    1.25%, 1.12%                    2.86%, 2.24%
Worst reach (limit 30 um)                  25.9 um                         28.8 um
Placed cells, final        90,658          96,080          37,831          39,366
Utilization                core 66.4%      core 67.4%      west 30.9%,     west 31.3%,
                                                           east 58.2%      east 59.4%
Channels                                                   2.9%, 1.5%      3.8%, 2.1%
Setup slack (SS)           +29.3 ps        +12.2 ps        0.0 ps          0.0 ps
Hold slack (FF)            +2.0 ps         +12.1 ps        +13.8 ps        +13.9 ps
Static IR drop, VDD        0.29%           0.30%           1.31%           1.32%
Power (TT, workload)       80.1 mW         80.3 mW         377.4 mW        378.9 mW
=========================  ==============  ==============  ==============  ==============

Figures of release 1.1 come from its release run (run record *Release 1.1*),
where the partition is that of release 1.0 and the top is its ECO. The
utilization rows are ``make check-utilization`` on the final DEFs, the
channels' figures those of the vertical and the horizontal channel. The
tops' setup slack is that of the scan lockup latches, which borrow; no flop
path misses. The partition's setup slack fell from +29.3 ps to +12.2 ps,
above the flow's 8 ps margin, and its hold rose from +2.0 ps to +12.1 ps with
the higher shift hold margin (below). The share of the final top is 2.24% and
not the 2.86% of its placement because the tree and the hold ECO add cells.

How the stage was settled
-------------------------

The first layouts with spares (commit c6529a2) failed the check at the top.
Six groups that the plan put inside the register block's placement region
were pushed out of it by the placer, which keeps every cell that is not a
member out of a region, and the register block's south edge was 54.9 um from
a spare flop. A spare that stands in a region now joins that region's group
(126 cells at the top), and the worst reach at the top fell to 28.7 um.

The review of the plan (*Design review*, section Review of the spare cells
of release 1.2) then showed that legalization moved spares by up to 4.2 um,
more than the 1 um that the plan keeps for it, that later stages moved 147
spares by up to 10.1 um and that the hold ECO put a hold buffer on a spare's
former site. Every spare is now FIXED right after the placement run's last
legalization, and the check fails on one that is not. The same step abuts
each of the revision field's unused tie cells to its partner, which stood up
to 2.4 um away before; the check fails on a pair that does not abut, and
failed 7 of the 8 pairs on the top placed before the change.

Three misses of the rebuilt layouts followed, none of them in the spares
themselves, each found by a project check and mended at its cause:

- the partition's shift hold, repaired only at the tree, read -0.7 ps at FF
  in the routed check on its ``scan_in`` paths; its shift hold margin is now
  16 ps, and the routed check reads +9.9 ps;
- at the top, two far leaf buffers of an exponent store gate read 61.7 ps at
  SS against the 60 ps clock pin limit, and after the slew aim fell to 35 ps
  a gated root in the east strip, already a ``BUFx16f``, read 62.3 ps; the top
  aims at 35 ps and the repair may now take ``BUFx24``, and the flat trees
  read 56.8 ps at most;
- the egress port-open flop, which gates ``egress_valid`` at the east edge,
  was placed in the west strip, 99.5 ps short at placement; it now joins the
  tone count's flops in their region at the crossing of the channels.

Not checked
-----------

No metal-only fix was made on these layouts, so the distances over which a
fix of release 1.1's size gathers its spares (*Floorplan*, section Spare
cells) are counts on trial layouts, not a routed change. The plan's 1 um
allowance for legalization is not a bound: reach is measured on the
legalized, fixed layouts.
