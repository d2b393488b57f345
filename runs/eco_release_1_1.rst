Functional ECO of release 1.1
=============================

Release 1.1 makes a tone kept after a tone with ``ingress_last`` open a new
burst, so that its quad carries ``egress_first``, and sets the ID version
field to 0x02 (*Charoite-QRD specification*, section Releases). The change
was made as a functional ECO on the routed top of release 1.0 after its hold
ECO. The partitions, the floorplan, the grid, the pins and the clock tree of
release 1.0 stay as they are.

``make eco-release`` applies the patches of ``eco/release_1_1`` to a copy of
the project, synthesizes the patched top, copies the fan-in cones of the
changed registers into the netlist of the routed top
(``scripts/eco_cones.py``), and applies the edits to its database
(``flow/top/eco_function.tcl``). The figures below come from the working
build of commit 0a1eedc and from the release runs of commits 0a1eedc and
95c98b5 (run record *Release 1.1*), whose layouts are the same files.

The change
----------

The patched RTL changes the next state of six registers and adds one. The
four start flags of the exponent store's staging row,
``u_exponent_store.staging[0..3][6]``, now take ``ingress_start`` or the new
flop ``u_exponent_store.previous_ended``, which holds the end flag of the
last kept tone. Read data bits 8 and 9 of the register block
(``u_register_block.rdata[8]`` and ``[9]``) carry the new version field.
Their cones in the new netlist hold 74 gates, copied under the prefix
``eco11_``. The cone of ``previous_ended`` is the largest, since its enable
is the channel buffer's accept of a beat 1, which depends on the bank state.

``previous_ended`` is built as an ``SDFHx1`` scan flop. It takes the clock
leaf net and the scan enable of ``u_exponent_store.read_tone[0]`` and sits
ahead of it in scan chain 3, which grows from 9,154 to 9,155 flops. The old
start flag gates and the ID bit gates, eight cells with a hold buffer among
them, lost their last load and were swept.

::

    eco cones: 6 changed registers, 1 new, 74 cells copied, 8 swept
    eco cells: 121 added, 8 removed, 0 resized, 0 moved, 75 copied, 8 swept, 8 nets deleted
    wiring faults: 0

How the stage was settled
-------------------------

The first pass placed the new cells with every other cell free to move, and
the legalizer moved 394 cells of release 1.0. Every cell of release 1.0 is
now locked while the new cells are placed, and none moves.

The first sign-off run of the ECO failed ``electrical`` on ``rst_n``: the cone
of the ID bits reaches the reset synchronizer's bypass gate, which the RTL
instantiates, and the copy wired a duplicate of that gate to the ``rst_n``
pin ahead of its port buffer. The copy now takes a gate that the RTL names
from the layout, and an input that drives only its port buffer after that
buffer. That removed the copied bypass gate and moved a copied gate of the
register block's reset from the ``scan_mode`` pin to its buffered net.

Repair runs with every other cell and net ``dont_touch``, so it sized only
new cells and buffered only changed nets (46 buffers). The router does not
hold the wires of other nets, though: to fit the new wires it shifted
segments of 1,210 nets of release 1.0, most of them on M3 to M5. No
setting of the router holds them; the closing notes of the sign-off command
say the same of OpenROAD's router.

Before and after
----------------

Release 1.0 is the release run of commit a04528a (run record *Release 1.0*);
release 1.1 the release runs of commits 0a1eedc and 95c98b5, which built the
same DEF (run record *Release 1.1*). Sign-off's figures: slack in ps, with
the specification's derates and uncertainty, on extracted parasitics, and
the frozen check's counts against the 1.0 top. Sign-off counts 1,324 nets
rerouted, where the DEF comparison of the stage finds 77 reconnected, 124
new and 1,210 with shifted wires.

=============================  =================  =================
Figure                         Release 1.0        Release 1.1
=============================  =================  =================
Cells added to the 1.0 top     540 (hold ECO)     121
Cells removed                  0                  8
Cells resized                  24                 0
Cells moved                    1                  0
Nets rerouted (sign-off)       911                1,324
Setup, ``func`` SS             0.0 (lockups)      0.0 (lockups)
Hold, ``func`` FF              +13.8              +13.8
Setup, ``scan_shift`` SS       +1,731.7           +1,732.5
Hold, ``scan_shift`` FF        +13.8              +13.8
DRC                            0 violations       0 violations
Static IR drop (VDD)           1.31%              1.31%
Placed cells                   37,718             37,831
=============================  =================  =================

Base layers
-----------

The 1.0 layouts hold no spare cells, so the ECO changes the base layers. It
added 121 cells (75 copied or new, 46 buffers of repair) and removed 8, in the
channel-buffer and register-block area of the west strip, and took 689
fillers out of their sites and put 383 back, 75 of them of another width. Every
layer of a standard cell changes in those sites, from the diffusion and gate
layers through M1. The changed nets' wires and vias run on M1 to M7
(``changes.tsv`` of the stage):

=====  ======================================
Layer  Nets with changed wires or vias
=====  ======================================
M1     378
M2     898
M3     1,108
M4     1,051
M5     958
M6     750
M7     540
=====  ======================================

M8, M9 and the grid on every layer are unchanged, and so are the partitions.

Tests of the change
-------------------

- The patched bench passes all 12 runs in the simulator and in Verilator
  (32 s together in Verilator against 40 s). The new run ``after_last`` has
  four parts: bursts, framing, enable and reset after ``ingress_last``. Each
  part, run alone as it first was, fails on the RTL of release 1.0 at a quad
  beat 0 (``egress_first 0, expected 1``), and so does ``after_last`` (first
  at cycle 288, in Verilator on commit 95c98b5's bench). ``registers`` and the
  four reset runs fail there on the ID read, and the other six runs pass on
  both.
- ``tests/model/check_stream.py`` passes on the patched model and fails 13
  sequences on the model of release 1.0.
- ``make equiv-release`` proves the ECO netlist equal to the patched RTL
  (EQUIVALENT, 7 s). The same check of the release 1.0 top against the
  patched RTL gives NOT-EQUIVALENT.
- Scan shift through every chain of the 1.1 top passes, with chain 3 at
  9,155 cycles.
- Sign-off's mutant draw on the patched RTL (30 mutants, 27 caught) held no
  mutant of the changed logic, so five were made by hand on copies of the
  patched RTL and run through every run in Verilator, with the four parts of
  ``after_last`` then run alone. The flag never set (as in release 1.0)
  fails all four parts. The start flag as ``ingress_start`` and the flag,
  and for or, fails every run. The flag written on every kept beat instead
  of every kept beat 1 fails the framing part. Version 0x03 fails
  ``registers`` and the four reset runs. The flag reset to 1 instead of 0 passes every run, and no port can
  show it: after a core reset the first kept tone carries ``ingress_start``
  anyway, and its beat 1 writes the flag before any later tone reads it. It
  stands in ``signoff/pending`` as ``mutant_previous_ended_reset``.

Not done
--------

The repair aims at hold only. The new flop's input path has 12.3 ps of
setup slack at SS on the flow's extraction, the least of any flop of the
top, where the least in release 1.0 was 19.2 ps (run record *Third hand-off
views*). The router shifted wires of 1,210 nets that the change did not touch.
