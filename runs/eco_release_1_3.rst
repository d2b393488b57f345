Metal-only ECO of release 1.3
=============================

Release 1.3 changes the register interface on the routed top of release 1.2
(the layout after its hold ECO), in spare cells and metal alone. The
partition and every base layer of the top stay as released in 1.2. The
function is given in *Charoite-QRD interface* (rules marked (1.3)).

Plan
----

The RTL change (``eco/release_1_3/rtl.patch``) gives the register block the
unpacker's ``aligned`` register. ``beat_dropped`` is registered at the edge
that drops the beat, and a dropped beat never changes ``aligned``, so in the
next cycle ``beat_dropped && !aligned`` is a drop before alignment and
``beat_dropped && aligned`` a framing drop. The first sets STATUS[2], the
second increments DROPPED_BEATS.

Synthesis of release 1.2 kept no ``held_data[2]`` register, because no
logic read it. The W1C clear of STATUS[2] needs one, so a spare flop becomes
``held_data[2]`` on the held-data clock of the register front end, and
``reg_wdata[2]`` reaches it through a chain of seven spare buffers, which
give it hold: that clock reaches the front end 59 ps (FF) to 110 ps (SS)
after the mean arrival that the port's budget counts from. The flop leaves
the ``clk`` tree and joins the ``reg_clk`` tree, the one change of a clock
tree's sinks.

Every ASAP7 scan flop has only the inverted output QN, so each register's
QN net carries its complement. The changes, as ``eco/release_1_3/changes.tcl``
lists them:

====================  ======  ==================  =======  ====================================================
Spare                 Kind    Cell                Reach    Function
====================  ======  ==================  =======  ====================================================
framing_drop          OR2     spare_g038_or2_0     4.2 um  !(beat_dropped && aligned), into the counter's
                                                           buffer ``rebuffer8014``, whose only loads are the
                                                           increment of DROPPED_BEATS
align_drop            NOR2    spare_g038_nor2_0    4.6 um  beat_dropped && !aligned
align_drop_buffer     BUF     spare_g038_buf_1     4.2 um  drives that drop over the 162 um to the register
                                                           block
wdata_buffer          BUF     spare_g007_buf_0    14.3 um  port buffer of ``reg_wdata[2]``
wdata_delay_1 to 6    BUF     g003, g004, g001,   32.5 to  hold delay ahead of ``held_data[2]``, one buffer
                              g002, g009, g008    60.5 um  from each group, so that each keeps the other
held_two              SDFHx1  spare_g007_flop_0   16.6 um  ``held_data[2]``, clocked with ``held_data[1]``
held_two_scan_buffer  BUF     spare_g011_buf_1    63.0 um  scan input of ``reg_rdata[12]``, the flop after
                                                           ``held_data[2]`` in chain 4, for shift hold
held_two_inverter     INV     spare_g007_inv_0    14.7 um  ``held_data[2]`` from its QN
status_two            SDFHx1  spare_g009_flop_0   16.2 um  STATUS[2], on the ``clk`` leaf that it had as a
                                                           spare, in chain 0 ahead of ``dropped_beats[3]``
status_keep           AOI21   spare_g009_aoi21_0  16.7 um  status2 && !(STATUS write && held_data[2])
status_set            OR2     spare_g009_or2_0    17.0 um  align_drop || keep
status_reset          AND2    spare_g009_and2_0   18.8 um  next state, zero while the register block is in
                                                           reset
status_read           OAI21   spare_g009_oai21_0   8.4 um  bit 2 of the read value with the STATUS term
read_two              INV     spare_g009_inv_0     9.2 um  its complement, into ``_34257_`` (next state of
                                                           rdata[2])
====================  ======  ==================  =======  ====================================================

Reach is the Manhattan distance from the spare's centre to the centre of
the cells that it joins, as the change list names them.

The version 0x04 moves the loads of revision bits 0 and 1 from ``u_high`` to
``u_low`` and the load of bit 2 from ``u_low`` to ``u_high``.

Each spare is the nearest unused one of its kind to the registers or gates
that it joins, taken from the release 1.2 spare table by query. Each new flop
goes into a chain of the fewest top flops, ahead of the nearest flop of that
chain in a run of its own clock, so every top segment holds 1,466 flops.

Steps of the stage (``make eco-release``):

#. ``flow/top/eco_metal.tcl`` reads the final database of release 1.2,
   chooses the spares, reconnects them and the revision ties, removes the
   wires of every net whose pins changed and writes the patched DEF, the
   change list, the spares used and the changed nets with the layers that
   their old wires used.
#. ``flow/top/eco_route.tcl`` reads the patched DEF in a session of its own,
   makes every other net special with its shapes as special wires, and
   routes the changed nets alone.
#. ``scripts/def_splice.py`` puts the changed nets' wiring into the patched
   DEF, which becomes the final DEF.
#. ``flow/top/eco_metal_final.tcl`` checks placement, wiring, antennas and
   the router's rules, extracts parasitics and reports timing at SS and FF
   in both modes, and ``scripts/eco_base_compare.py`` counts cells added,
   removed, resized and moved against release 1.2.

No cell is added, removed, resized or moved, and fill stays. No diode can be
added, so an antenna fault is fixed by the router's layer choice.

Runs
----

The stage was built up on the working build, each run from the final
database of release 1.2 (``build/layout/charoite_qrd_eco``), and the change
list was changed between runs, never the layout by hand.

The first run used ten spares, with ``reg_wdata[2]`` into ``held_data[2]``
through one buffer. It routed clean, with 0 router and 0 antenna faults, but
missed hold on that path by 96.9 ps at SS and had a slew of 371 ps, over the
320 ps limit, at the input of the OR2 that takes the drop before alignment,
which a NOR2x1 drove over 162 um::

    Startpoint: reg_wdata[2] (input port clocked by reg_clk)
    Endpoint: spare_g007_flop_0 (rising edge-triggered flip-flop clocked by reg_clk)
     553.4  553.4   clock network delay (propagated)
      22.2  580.5 v spare_g007_buf_1/Y (BUFx4f_ASAP7_75t_L)
     664.3  664.3   clock network delay (propagated)
            -96.9   slack (VIOLATED)
    spare_g009_or2_0/A                    320.00  371.11  -51.11 (VIOLATED)

The held-data clock of the front end reaches its flops 110 ps after the mean
arrival that the port budget counts from at SS, and 59 ps at FF, which is why
``held_data[1]`` has four delay cells on the same path. A spare buffer now
drives the drop from the unpacker, and the data path takes five and then six
spare buffers more: with five, hold was +14.3 ps at SS and +6.8 ps at FF; with
six, +17.6 ps at FF.

The design review of this plan (findings E1 to E4 of the design review) then
moved the read term to g009, measured reach as the spare plan does, put the
two flops into the two shorter chains and kept a buffer in every group that
the hold chain draws from. Splicing ``held_data[2]`` ahead of
``reg_rdata[12]``, whose clock branch is later, left 2.3 ps of shift hold at
FF, so a spare buffer drives that flop's scan input (+11.6 ps after it, the
worst hold of the layout).

The equivalence checker left the first comparison undecided, since it pairs
registers by name and the two new registers carry the spares' names. Its
copy of the netlist now names the two spare flops after the registers that
they became (``registers.tsv``), and it proves the ECO netlist equal to the
patched RTL in 5 s of search. The netlist of release 1.2 against the patched
RTL is not equivalent (exit 1), as it must be.

=====================================  =============  ==============
Figure (flow's extraction, ps)         release 1.2    release 1.3
=====================================  =============  ==============
Setup, worst, SS                       0.0            0.0
Hold, worst, ``func``                  +14.2          +11.6
Hold, worst, ``scan_shift``            +14.2          +11.6
Setup of the new paths at SS           --             +86.5 (into
                                                      DROPPED_BEATS)
Router, antenna and wiring faults      0              0
=====================================  =============  ==============

The worst hold after the ECO is the scan path from ``beat_dropped`` to
``g_entry[0].value[188]``, whose net ``_11634_`` lost the counter's buffer and
was routed again shorter. Release 1.2's figures come from the same final
stage run on its final DEF.

Change list and spares
----------------------

The stage changed 58 pins and made 19 new nets. It reconnected 48 nets, the
bound of the goal ``nets_rerouted``: the 19 new nets, the nine tie nets of
the groups whose inputs it freed, six revision tie nets, two clock leaf nets
(the ``clk`` leaf that the new ``held_data[2]`` flop left, and the held-data
leaf that it joined), two scan enable nets, two scan input nets and eight
other signal nets, the port ``reg_wdata[2]`` among them. 19 spares are in
use, from 9 of the top's 49 groups, at 4.2 to 63.0 um from the cells that
they join (table above). Against the spare
plan's review:

- S4 foresaw that a fix of release 1.1's size gathers spares from about nine
  groups. This change, of 8 logic gates, two flops and nine buffers, took
  nine groups; the logic stayed within 18.8 um, and only the hold and scan
  buffers, one from each group, went farther, up to 63.0 um.
- S5 foresaw the ``reg_clk`` flop. It took g007's spare flop, 16.6 um from
  ``held_data[1]``, and moved its ``CLK`` to that flop's leaf in metal; the
  new flop stays inside the ``reg_clk`` run of chain 4.

``make check-spares`` on the 1.3 top marks the 19 spares as used. The
spares that remain reach every logic cell within 27.5 to 53.4 um, kind by
kind; the inverter, NOR2, AND2, OR2, AOI21, OAI21 and flop lie over 30 um
from cells at the register block's west edge, whose nearest ones the change
took.

Nets and layers
---------------

The changed nets were routed again whole in the scratch session, 1,347 um of
wire on M2 to M7, with every other net held. Of their old wires, 4 nets ran
on M7 (the two clock leaf nets, the STATUS read decode ``net4529`` and the
scan enable ``net6847``) and 2 more on M6. Sign-off's ``frozen`` check,
layer by layer, finds changes on M1 to M7 and V1 to V6, and none on V7, M8,
V8, M9, V9 and Pad, the layers that the ``[frozen]`` table lists. The aim of
leaving the upper signal layers unchanged was missed: a net whose pins
change is routed again whole, and nothing in the flow trims a removed branch
or adds a branch to the wires that stay. The supply grid and every layer
below M1 are unchanged, and so is every cell.

Tests
-----

The bench of the patched copy has the new run ``+test=align_drop`` and the
1.3 rules in every other run; ``reset_both``'s sweep now runs inside
``reset_core``, so the bench keeps its 12 runs. On the RTL of release 1.2,
``align_drop`` and ``reset_core`` fail (the first errors are the ID value,
STATUS after drops before alignment, and DROPPED_BEATS); on the patched RTL
all 12 runs pass in the simulator and Verilator, and sign-off's gate
simulation passes every run, ``align_drop`` among them, on the synthesized
and the ECO netlists from three random start states and all ones. Mutants of
the patched RTL caught 90.0% (and 90.0% of the control mutants); the
survivors lie in partition logic and are those listed since release 1.2.
Coverage is 99.8% of lines and 99.7% of branches. ``make test-scan`` shifts
100 bits through every chain of the 1.3 top with none wrong; chains 0 and 4
hold 9,150 flops and no longer invert.

Hand-off
--------

``make handoff`` on the 1.3 top wrote its views and compared them with the
routed top: no port differs by more than 5 ps, and the largest difference,
2.1 ps at the setup of ``egress_ready`` at SS, is that of release 1.2. The
abstract holds the same 890 pin blocks and obstructions as the abstract
written by the same rule from the 1.2 top, in another order, because the 1.3
database was read from its DEF. Against the 1.2 views, ``reg_wdata[2]`` gains
setup and hold tables, the clock to output of ``reg_rdata[13]`` rises by up
to 29.6 ps at SS, since its wire now runs to the new flop's scan input, and
no other table moves by more than 9.1 ps. A script outside the project
read the two sets of Liberty files; the 1.2 views were written again from the
1.2 layouts with ``HANDOFF_DIR`` and ``TOP_SIGNED`` set on the command line.

Sign-off
--------

The release run (run record *Release 1.3*) built the ECO again from a clean
clone and signed it off with ``signoff/charoite_qrd_1_3.toml``, whose
``[frozen]`` table holds base layers, placement, pins, pin order, outline,
ports and clock tree against the final top of release 1.2, with the one
clock tree change (``spare_g007_flop_0`` onto the held-data clock) listed,
and the untouched layers. Its goals bound cells added, removed, resized and
moved at 0 and nets routed again at the change list's 48::

    PASS  frozen       14 of 14 items passed
            note: clock_tree: frozen.except allows 1 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=48
    SIGNOFF PASS charoite_qrd_1_3: 30 passed; not applicable: antenna, rebuilt, faults, record

==========================================  ==============  ==============
Figure (sign-off, extracted)                release 1.2     release 1.3
==========================================  ==============  ==============
Setup slack, SS                             0.0 ps          0.0 ps
Hold slack, FF                              +13.9 ps        +11.4 ps
Hold slack, SS                              +33.8 ps        +28.5 ps
Mean ``reg_clk`` arrival, SS                587.0 ps        588.5 ps
Static IR drop, VDD and VSS                 1.32%, 1.16%    1.32%, 1.16%
Power (TT, workload)                        378.9 mW        378.9 mW
Cells added, removed, resized, moved        (hold ECO)      0, 0, 0, 0
Nets routed again                           1,463           48
==========================================  ==============  ==============

Release 1.2's column is its release run's top after the hold ECO, whose own
frozen figures were against the top before that ECO. The top's setup slack
is that of the scan lockup latches, which borrow; no flop path misses. The
new paths meet setup at SS on the flow's extraction with +86.5 ps into
DROPPED_BEATS, +209.8 ps into ``rdata[2]`` and +317.3 ps into STATUS[2],
above the flow's 8 ps setup margin. No hold fix beyond the buffers of the
change list was needed. Clock insertion (611.0 ps at most) and skew
(99.3 ps) are those of release 1.2; the clock tree's worst slew at SS rose
from 56.8 ps to 57.0 ps against the 60 ps limit, since the two clock leaf
nets were routed again.

Not run or not judged: the antenna check (the kit has no antenna rules; the
flow's own check found no fault), a trim of the clock leaf nets' old wires in
place of routing them again, and sign-off of release 1.2 itself, which its
own release run did.
