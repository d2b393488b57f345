Base layouts of release 1.4
===========================

Release 1.4 starts from the function of release 1.3 in the RTL (commit
0e48996), with the ID version 0x05 from the revision cell, and lays both
levels out again with the tree's flow. The metal-only ECO stage of 1.3 left
the tree, which builds release 1.3 from its own commit (``make
RELEASE=1.3``). The flow scripts now reach the layout program's wiring and
rule checks through the hook in ``tools/`` (commit 7f0868b), and the top's
spare plan adds groups where the changes of 1.1 and 1.3 fell (commit
a3d4602, *Floorplan*, section Spare cells). The figures below come from the
working build of commit a3d4602 and from CI on a clean clone of commit
7d7a62e, whose layouts are the same files.

The partition's RTL and settings are unchanged, and its final DEF is the
same file as that of releases 1.2 and 1.3 (SHA-256 0f5a5202...72f2). The
routing stage's checks now come from the hook, and the partition's placement
run reads the new spare stage, but neither changes its database.

Spare plan
----------

The first build of the tree (log ``b14_a``) kept the top's plan of release
1.2. On it the second-nearest spare of each kind lay 50.7 to 53.0 um from
cells of the unpacker, and 545 of the 729 cells of the register block, the
register front end and the unpacker had fewer than two spares of some kind
within 30 um. With the added groups the placement run logs::

    spare plan charoite_qrd: pitch 27.0 um, 0 lattice groups (0 moved), 138 lattice points dropped, 46 groups added for reach
    spares: 782 cells in 46 groups, 46 flops, 102 cells in regions
    check-spares charoite_qrd: reg_flop 28.57 um to the second nearest, worst at u_register_front_end.reg_rdata\[24\]$_DFFE_PP_ (31.02, 47.11), over 52 flops of u_register_front_end.
    check-spares charoite_qrd: delay 21.11 um to the second nearest, worst at input5344 (2.83, 50.09), over 15 buffers of 15 of the 46 ports of reg_req reg_we reg_addr reg_wdata
    check-spares charoite_qrd: 4 reg_flop spares clocked from reg_clk, on 1 nets (clknet_leaf_0_reg_clk)
    check-spares charoite_qrd: PASS

The lattice groups of 18 cells at the former 24 um pitch with the same
additions took the placed top to 3.22% spares, over the 3% bound, so the top's
pitch went to 27 um and its groups leave out the XOR2.

=====================================  ==================  ==================
Figure (top)                           First build         Commit a3d4602
=====================================  ==================  ==================
Spare groups, cells                    49, 882             56, 896
Share, placed and final                not measured        2.89%, 2.24%
Worst reach of a kind (limit 30 um)    not measured        28.97 um
Second-nearest spare, three blocks     up to 53.0 um       28.38 um at most
``reg_clk`` spare flops                none                4, 28.57 um
Delay cells at the register port       none                4, 21.11 um
Hold slack (FF, flow's extraction)     +14.1 ps            +12.1 ps
Setup slack (SS, flow's extraction)    0.0 ps              0.0 ps
Router faults                          0                   0
=====================================  ==================  ==================

The top's final netlist has 40,089 cells with 4.2% SLVT, the whole block
10.9%, and the west strip is 32.7% used (``make check-vt
check-utilization``). At the clock tree stage the top read -23.7 ps of setup
on result-merge FIFO gates and the exponent store, away from the new groups,
which routing repaired. ``make check-spares-fault`` fails the placed top with
the added groups left out on the dense rule of every kind but the buffer
(51.6 to 53.3 um), on the ``reg_clk`` flops and on the delay cells. The
clock trace of the spare flops was seen to fail once with the table's clock
of the four ``reg_clk`` flops changed to ``clk``; that case is not in the
fault target.

CI
--

The first CI run of the tree (commit ccb6eee) failed three steps: the
partition's sign-off bench still asked for ``+test=reset_both``, which the
1.3 bench folds into ``+test=reset_core``, so its bench, coverage and mutant
runs failed on an unknown test. Commit 7d7a62e drops the run from the
partition's list, and CI on a clean clone of it passed 35 steps with none
failed in 22 minutes, beside the sign-off of the RELEASE=1.3 run. ``make
lint-top`` and ``make lint-partition`` run among its tests.

Not run: the sign-off command on the whole 1.4 base. Only its power check
ran, at each level alone (run record *Where the power goes*).
