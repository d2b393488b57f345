Arithmetic units alone at 833 ps
================================

Each arithmetic unit was synthesized on its own against
``constraints/qrd_unit.sdc`` (``make synth-units``): ``clk`` at 833 ps, the
specification's uncertainty and 5% derates, slow-corner LVT and SLVT cells,
inputs 100 ps after the clock as from a register beside the unit, and outputs
captured at the edge. The run decides whether the unit latencies in
``qrd_pkg`` stand before the partition is synthesized whole.

Results
-------

The normal build trades every spare picosecond for area, so its slack by the
layout estimate is close to zero for each unit. A second build aimed at speed
gives the shortest period that the unit's logic reaches, and the difference to
833 ps is its headroom.

================  ======  =========  ==========  ===========  ==========  ==================
Unit              Cells   Registers  Area (um2)  Slack (ps)   Speed (ps)  Headroom (ps)
================  ======  =========  ==========  ===========  ==========  ==================
``qrd_sumsq``     5,960   398        632         1            615         218
``qrd_root``      3,326   382        384         1            554         279
``qrd_phase``     7,896   727        933         1            595         238
``qrd_vector``    10,577  664        1,175       1            565         268
``qrd_lane``      5,338   527        636         2            576         257
``qrd_dot_tree``  1,205   126        135         8            396         437
================  ======  =========  ==========  ===========  ==========  ==================

Slack and speed are by the synthesis's estimate of the layout (wires, clock
tree, port buffers). Timed with ideal clocks and fan-out wires before any
buffering, the same netlists read between -38 ps (``qrd_dot_tree``) and
-136 ps (``qrd_vector``), which placement repair is expected to recover.
The latest paths run through the squares of ``qrd_sumsq`` (``x_re`` to
``square_re``), the Newton step of ``qrd_root``, the ``alpha`` product of
``qrd_phase``, the scaling of ``qrd_vector`` by ``w_y`` and the complex
product of ``qrd_lane``. Every unit keeps its SLVT share under 2.5%.

Decision
--------

Every unit meets 833 ps with at least 218 ps of headroom at the slow corner,
so the latencies in ``qrd_pkg`` stand and no unit gets another stage. The
headroom is what is left for wires inside the update array and the norm unit
once the partition is placed.

Second run
----------

The phase unit grew by two stages (``PHASE_LATENCY`` 6), and the other units
changed in detail, so the units were synthesized again from commit a1f3ffd.

================  ======  =========  ==========  ===========  ==========  ==================
Unit              Cells   Registers  Area (um2)  Slack (ps)   Speed (ps)  Headroom (ps)
================  ======  =========  ==========  ===========  ==========  ==================
``qrd_sumsq``     6,212   398        660         3            620         213
``qrd_root``      3,360   382        386         1            561         272
``qrd_phase``     9,003   1,152      1,107       2            612         221
``qrd_vector``    10,939  664        1,196       1            648         185
``qrd_lane``      5,338   527        636         2            574         259
``qrd_dot_tree``  1,236   126        139         1            494         339
================  ======  =========  ==========  ===========  ==========  ==================

Every unit still has at least 185 ps of headroom, and the decision stands.
The phase unit's two stages added 425 registers and 1,107 cells. The speed
builds were run with ``make synth-units SYNTH_GOAL=speed``.

Not checked
-----------

The units were not placed, so the headroom rests on the estimate's wires.
Inputs of ``qrd_sumsq``, ``qrd_vector`` and ``qrd_dot_tree`` arrive from
ports in this run, whereas in the engine they may come from further away.
Hold was not timed.
