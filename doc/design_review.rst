Charoite-QRD design review
==========================

The plan was reviewed against the requirements before design work began. The
review worked concrete cases through the plan, recomputed its budgets and kept
only faults that it could show. Every fault below has its failing case, the
fix now in *Charoite-QRD specification* and the test or run that covers it.
Bench runs are named by their ``+test=`` argument of the top-level testbench. The
bench of release 1.3 runs the ``reset_both`` sweep inside ``+test=reset_core``,
after that run's own sweep, so that the new run ``+test=align_drop`` keeps
the count of runs at 12; the checks of both are unchanged.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The result-store SRAMs have one port. An ``egress_ready`` stall shifts
       the read phase, so a read and a scheduled write meet on one SRAM and a
       word is lost or a lane slips a beat.
     - Reads win. Each SRAM has a two-word write queue that drains in cycles
       without a read, and a tone is readable only when its last word is in the
       SRAM.
     - ``+test=stalls`` (stalls of 1 to 17 cycles and random ``egress_ready``,
       every word checked), ``tests/unit/tb_result_merge.sv``,
       ``tests/unit/tb_partition.sv``, and the assertions ``one_access`` and
       ``no_overflow`` of the result store and its queues.
   * - R2
     - serious
     - One inverse square root pipeline gives 16 issues in a 16-cycle interval
       against 24 needed, so a tone takes 24 cycles and the block drops to 200
       M tones/s.
     - Two root pipelines at ``LANES`` = 8, one for each group, and one at 4.
     - ``+test=workload``, which prints FIGURE cycles_per_tone, to be
       ``TONE_INTERVAL`` / 4 (8.0 at the four lanes now built, and the sign-off
       goal of 4.0 at eight).
   * - R3
     - serious
     - Back-to-back bursts of 1,596 tones leave a 60-tone last bank, which
       drains in 240 cycles while the other bank needs 512 to fill. The
       partitions idle 272 cycles a burst (4.17 cycles a tone).
     - Only closed banks are read, and the filling bank closes at a quad
       boundary once the other has drained.
     - ``+test=bursts_long`` (bursts of 1,596 tones) and ``+test=bursts_short``
       (bursts of 260), both failing above ``TONE_INTERVAL`` / 4 cycles a tone,
       and ``tests/unit/tb_quad_path.sv``.
   * - R4
     - serious
     - The reset synchronizer and pipeline delay the internal reset by a few
       edges, so the handshake ports keep accepting transfers after their reset
       pin is asserted and hold random values at power-up.
     - Every handshake port is closed by a flop of its own clock before the
       logic behind it is reset (revised by S2).
     - ``+test=reset_core``, ``+test=reset_reg`` and ``+test=reset_both``,
       which assert the reset at 40 to 48 offsets in mid-burst with a register
       access in flight, at the minimum lengths, and fail when a port is still
       open after the third edge of the reset or opens before the edge that the
       specification gives.
   * - R5
     - serious
     - A core reset between the two beats of a tone leaves beat 1 at the
       source, which is then taken as beat 0, and every later tone of the burst
       is split.
     - ``ingress_first`` marks beat 0 of every tone. After a core reset the
       unpacker drops beats up to ``ingress_start`` and counts them (revised by
       S3).
     - ``+test=reset_core`` (stray beats after the reset, then a new burst,
       every tone checked) and ``+test=registers`` (beats before the first
       ``ingress_start``, DROPPED_BEATS checked).
   * - R6
     - serious
     - Counters, flags and control on ``reg_clk`` miss core events and let
       multi-bit fields cross bit by bit, and ``reg_rst_n`` alone resets
       control under running traffic.
     - Registers sit in the ``clk`` domain and an access crosses as one
       handshake with held address and data. ``reg_rst_n`` resets only the
       front end.
     - ``+test=workload`` (TONES_IN and TONES_OUT read during traffic against
       the bench's counts), ``+test=reset_reg`` in mid-traffic, and the
       clock-domain crossing check of sign-off.
   * - R7
     - serious
     - Partitions that leave reset on different edges start their schedules
       apart, so one beat carries word w of one lane and word w-1 of another.
     - Equal reset depth to every partition, schedules started from the first
       word of a quad, and a lane alignment check in the merge.
     - The merge's lane check, read back as STATUS = 0 at the end of every
       bench run, and ``+test=reset_core`` with resets at 48 consecutive
       cycles, more than a tone interval. ``tests/unit/tb_result_merge.sv``
       shows the flag firing when one lane reports a wrong word index.
   * - R8
     - serious
     - The floorplan table summed to 573 um against a 570 um die, and the 63 %
       core area was taken as the outline, so any margin raised utilization
       above 63 %.
     - Partition core sized at 63 % with taps and the margin outside it, die
       about 580 x 290 um with 10 um channels, re-derived at first synthesis.
     - ``make check-floorplan`` in CI with the utilization and outline of both
       levels, and the run table.
   * - R9
     - moderate
     - A zero leading entry gives a zero phase, and a zero column takes inverse
       square roots of 0, so the column is not triangularized.
     - Phase 1 for a zero leading entry, and the identity reflector with a zero
       scale for a zero column.
     - The directed tones 20 to 56 of ``tests/cases/tones.hex`` in ``make
       test-model``, the unit tests under ``tests/unit`` and every bench run.
   * - R10
     - moderate
     - Numbering tones across banks puts the first tone after a padded quad in
       lane 1 and lets a quad span two banks.
     - Tones are numbered from 0 in every bank and the lane is n mod 4.
     - ``+test=bursts_short`` (bursts of every length from 1 to 9 tones, back
       to back and with gaps) and ``tests/unit/tb_quad_path.sv``.
   * - R11
     - moderate
     - Padded lanes would feed stale or unknown words to the norm unit.
     - Padded lanes carry zero words and raise no flag.
     - Every bench run in the four-state simulator, which fails on an unknown
       ``ingress_ready``, ``egress_valid`` or ``reg_ack`` and on unknown flags
       with a valid beat.
   * - R12
     - moderate
     - A scan chain that crosses from ``reg_clk`` to ``clk`` flops has about
       0.35 ns of shift hold to fix at each crossing.
     - A lockup latch at every domain boundary in a chain, and both clocks on
       one waveform in ``scan_shift``.
     - ``make test-scan`` (a shift through every chain of the partition and of
       the whole block in the routed netlists) and ``scan_shift`` hold in
       sign-off, which passes at both levels.
   * - R13
     - moderate
     - A ``reg_rst_n`` of minimum length can end before the core drops its
       acknowledge, so the first access after it takes a stale acknowledge.
     - The minimum length of ``reg_rst_n`` includes the handshake round trip,
       the acknowledge synchronizer is reset, and a request starts only while
       the synchronized acknowledge is low.
     - ``tests/unit/tb_register_port.sv`` (``reg_rst_n`` at its minimum length
       in every cycle of a read, then an access) and ``+test=reset_reg`` (a
       request held through the reset and repeated after it).
   * - R14
     - moderate
     - A gated register bank whose enable ignores reset keeps its state through
       reset.
     - Every clock gate enable includes the reset.
     - ``+test=reset_full`` (each reset with the egress FIFO full).
   * - R15
     - moderate
     - Strip branches taken from the clock root leave about 570 ps unshared, so
       the 5 % derate alone costs about 57 ps of the 120 ps skew.
     - Strip branches leave the trunk at the center, and about 30 ps of the
       skew is held for the derate. The layout has no trunk of its own (see
       the clock section of the specification); the tree builder balances the
       strips against the partitions from the pin.
     - ``make clock-report`` on the routed layouts of both levels: 76.3 ps of
       skew over every flop and SRAM, derates included.
   * - R16
     - moderate
     - 200 + 400 ps nominal, derated by 5 % and with the 25 ps clock driver,
       gives 655 ps against the 650 ps cap.
     - Budgets stated as derated slow-corner figures with the driver, 200 ps
       for the top and 375 ps for a partition.
     - The same report: every sink within 545 ps. The top's share is 246 to
       251 ps, over its 200 ps, and a partition's 288 ps.
   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Input credit counted stored and queued words but not the tones already
       admitted. With ``egress_ready`` held low for thousands of cycles while
       ingress continues, every result store fills to its last slot while
       five or more tones are still in the engine, and unread results are
       overwritten in all four partitions alike, so the lane check still
       matches.
     - A credit is a result slot. The top holds 128 credits for each
       partition, spends one when it sends a tone and gets it back only when
       the tone's last word has been read, so every admitted tone has a slot.
     - ``+test=stall_long`` (``egress_ready`` low for 6,120 cycles while 1,104
       tones are offered: ingress must stop and stay stopped, every tone is
       checked afterwards, then a core reset with all 512 result slots full
       and traffic through every slot), ``tests/unit/tb_partition.sv`` and
       ``tests/unit/tb_result_store.sv`` (a stall that spends every credit).
   * - S2
     - serious
     - ``ingress_ready``, ``egress_valid`` and ``reg_ack`` were gated by their
       asynchronous reset pins, so a reset falling just before a clock edge
       changed a handshake output inside the setup window of a neighbour that
       is not in reset.
     - No reset pin reaches a port. The synchronized reset clears a port-open
       flop of the port's own clock, and the logic behind the port is reset at
       least one cycle later and released first.
     - Every bench run checks that the ingress, egress and register outputs
       change only on a rising edge of their own clock. ``+test=reset_core``,
       ``+test=reset_reg``, ``+test=reset_both`` and ``+test=reset_busy`` check
       that each port is closed from the third edge of its reset.
   * - S3
     - serious
     - After a core reset in the middle of a burst the unpacker resumed at the
       next ``ingress_first``, and egress carried no mark of a burst start, so
       the detector took every later tone of the burst for the wrong
       subcarrier.
     - ``ingress_start`` marks the first beat of a burst. After a core reset
       the unpacker drops beats until one carries it, and ``egress_first`` and
       ``egress_last`` mark the first and last quad of a burst.
     - ``+test=reset_core`` and ``+test=reset_busy`` (the rest of the cut
       burst is offered after the reset, and egress must resume at the next
       burst with ``egress_first`` on its first beat), ``+test=registers``
       and ``tests/model/check_stream.py``.
   * - S4
     - moderate
     - A core reset alone cleared the core's acknowledge while the register
       front end kept running, so an access could be acknowledged while the
       register logic was in reset (and the write lost), or repeated after a
       short reset because the request was still high.
     - The core reset closes the register port and drains its handshake
       before the register logic is reset. A waiting access is performed
       after the reset ends. The round trip is part of the minimum length of
       ``rst_n``.
     - ``+test=reset_core`` (a CONTROL write or TONES_IN read started from 30
       cycles after the reset pin falls to 17 cycles before it, each checked
       against the time of its acknowledge, and no request acknowledged during
       the reset) and ``tests/unit/tb_register_port.sv``.
   * - S5
     - moderate
     - The crossing's held address, data and write enable had a reset term in
       their clock gate, so ``reg_rst_n`` changed them on the edge at which the
       core still saw the request, and the core performed a write with changed
       fields.
     - The held registers have no reset and no reset term in their gate
       enable. They load only while the handshake is idle and hold until the
       core has seen the request fall and its acknowledge is low again.
     - ``+test=reset_reg`` (a write cut by the register reset and the next
       access raised in the first register cycle after it),
       ``+test=reset_both`` (a request waiting through a core reset cut by the
       register reset), the idle-field write of 0 to CONTROL in every run, and
       ``tests/unit/tb_register_port.sv``.

Review of the change to release 1.1
-----------------------------------

The change request for release 1.1 (a tone after ``ingress_last`` opens a
burst, with or without ``ingress_start``) was reviewed against the
specification of release 1.0 before any patch was written. The findings below
were worked through the RTL of 1.0 and, for C4, run on the reference model.
The fixes are in *Charoite-QRD interface* (Ingress, Framing and Concurrent
requests) and in the RTL of release 1.1, which release 1.2 keeps.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - moderate
     - "The first tone accepted after ``ingress_last``" can count a beat 0
       that a framing error then drops. After a burst end, beat 0 of tone A
       is cut by beat 0 of tone B. If A used up the new-burst mark, B's quad
       carries no ``egress_first``, and the detector merges the bursts again.
       A stray beat 1 after the end raises the same question, as does an
       ``ingress_last`` on beat 0.
     - The rule counts kept tones only. A tone opens a burst when its beat 0
       has ``ingress_start`` and ``ingress_first``, or when the last tone kept
       before it had ``ingress_last`` on its kept beat 1. Dropped beats, a cut
       partial tone and an out-of-place ``ingress_last`` change nothing. The
       exponent store keeps the mark in one flop written only when a beat 1
       is kept.
     - ``+test=after_last``, whose parts check every egress beat: bursts
       (back to back, after a gap, with stalls, one-tone bursts,
       ``ingress_last`` on beat 0) and framing (a stray beat 1 and a cut beat
       0 after the end); the same cases in ``tests/model/check_stream.py``.
   * - C2
     - moderate
     - "With or without ``ingress_start``" meets the unchanged drops after a
       core reset. A source that stops driving ``ingress_start`` loses every
       burst after a reset, counted only in DROPPED_BEATS. A reset inside the
       tone with ``ingress_last`` leaves the source believing that the burst
       ended.
     - A core reset clears the mark, and the unpacker still aligns only on a
       beat with ``ingress_start`` and ``ingress_first``. The source must
       drive ``ingress_start`` on the first burst after every core reset and
       after a burst not ended by ``ingress_last``.
     - ``+test=after_last``, part reset: a minimum-length core reset between two
       bursts and inside the tone with ``ingress_last``, then a burst
       without ``ingress_start`` (dropped and counted, no egress) and one with
       it.
   * - C3
     - moderate
     - In release 1.0 the documents and the model disagreed with the RTL on a
       tone with ``ingress_start`` cut mid-burst by a beat 0 without it. The
       RTL closes the bank on the start beat, so the replacing tone goes to
       lane 0 of the other bank, where the model put it into the old burst's
       short quad.
     - The documents and the model now follow the RTL of 1.0, which 1.1 keeps:
       the bank stays closed, the replacing tone opens a quad without
       ``egress_first`` because the tone that carried the start was dropped,
       and the old burst's last quad is padded without ``egress_last``. The
       change request keeps framing as in 1.0, so the RTL is not changed.
     - ``+test=after_last`` (part framing) and ``tests/model/check_stream.py``.
   * - C4
     - minor
     - The model aligned after a reset on ``ingress_start`` alone, where the
       RTL and the bench need ``ingress_first`` too. A stray beat with only
       ``ingress_start`` gave one tone and a framing error in the model, and
       three dropped beats in the RTL.
     - The model aligns only on a beat with both flags.
     - ``tests/model/check_stream.py``, which fails on the model of 1.0.
   * - C5
     - minor
     - The top-level bench keeps its own copy of the stream rules, and no run
       of 1.0 sends a tone without ``ingress_start`` after ``ingress_last``,
       so the new rule would go untested.
     - The bench's reference unpacker follows the rule of C1, and new runs
       exercise it.
     - The runs above fail on the RTL of 1.0 (run record *Functional ECO of
       release 1.1*).

The review also worked these cases and found no fault: ``ingress_start`` on
the first tone after the end, or on a later tone of a burst that the new rule
opened; a short last quad; a bank that closes full or after the other bank
drained together with ``ingress_last``; ``ingress_enable`` at 0 across the
end of a burst or written to 0 inside the tone with ``ingress_last``; a
register reset between two bursts; back-to-back one-tone bursts without
``ingress_start``; and the counters, STATUS, latency and throughput, which do
not change because the bank already closed at ``ingress_last`` in 1.0. The new
ID value (0x5152_0204) fits the register map.

Review of the spare cells of release 1.2
----------------------------------------

The spare-cell plan of release 1.2 (*Floorplan*, section Spare cells) and the
revision field were reviewed against the change request, apart from the
plan's own writing, on the plan, its scripts and trial layouts of both
levels. The review recomputed count, share, reach and ties from the DEFs,
and ran the top's placement, tree, routing and hold ECO again on the plan's
commit. Distances are Manhattan, between cell centres.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Six groups that the plan put inside the register block's placement
       region (g001 to g004, g007, g008) were pushed out of it by the
       placer, which keeps every cell that is not a member out of a region.
       After the hold ECO, 185 cells at the register block's south edge were
       over 30 um from a spare, up to 54.9 um from a spare flop.
     - A spare that the plan puts inside a region joins that region's group
       when the placement run creates it (126 cells at the top).
     - ``make check-spares`` on the placed and final top: every kind within
       30 um.
   * - S2
     - moderate
     - The plan keeps 1 um of the reach for legalization, but legalization
       moved spares up to 4.2 um in the partition and 2.4 um at the top, and
       the tree and routing stages moved 82 more by up to 1.7 um. The top
       kept 0.98 um of margin.
     - Spares are FIXED right after the placement run's last legalization,
       so nothing moves them later, and reach is measured on the legalized
       layout. The 1 um allowance stays, since 4.5 um would take the top's
       pitch under 24 um and its share over 3%; the check, not the
       allowance, holds the rule.
     - ``make check-spares``, which fails on a spare that is not FIXED, on
       the placed and final layouts of both levels.
   * - S3
     - moderate
     - Spares were PLACED, so legalization in later stages moved 147 of them
       by up to 10.1 um, and the hold ECO moved three spares of g007 by
       0.378 um and put a hold buffer on a spare buffer's former site.
     - FIXED, as for S2, so the tree, routing, fill and the hold ECO work
       around the spares.
     - ``make check-spares`` on the top after its hold ECO.
   * - S4
     - moderate
     - A fix of release 1.1's size (138 cells with its buffers) gathers its
       spares from about 9 groups. If any spare can stand in for any kind, it
       reaches 113.7 um from the register block's south-west corner, 166.6 um
       from the ``out_advance`` channel station, 206.0 um from an east-strip
       result station and 48.2 um from the centre of the partition's update
       array; taken kind by kind, 260.9, 230.0, 445.6 and 82.3 um.
     - None within the 3% share at the top, which leaves room for about 44
       more spare cells. The gathering distances are stated in the plan, so
       that a fix at a strip or channel station allows for the wire and its
       buffers.
     - No trial metal-only fix was run; the figures are the review's count on
       the trial layouts.
   * - S5
     - moderate
     - Every spare flop is on ``clk``. A fix in the register front end needs a
       ``reg_clk`` flop, and its 50 flops lie 16.6 to 23.9 um from a spare
       flop, which the plan did not say how to clock. Its scan splice ignored
       the lockups between the ``clk`` and ``reg_clk`` runs of a top chain.
     - The plan gives the case: the spare flop's ``CLK`` moves in metal from
       its ``clk`` leaf to the nearest ``reg_clk`` leaf net (groups g003,
       g004 and g007 lie nearest the front end), and a splice stays inside the
       run of the flop's own clock, ahead of that run's lockup.
     - Not run; a trial edit would need ``make test-scan`` and shift hold.
   * - S6
     - minor
     - The revision field's unused tie cells stood up to 2.4 um from their
       partners, and none of the 8 pairs abutted, where the interface says
       that they stand side by side.
     - After the last legalization each pair abuts in one row, moved along
       the row or to a near row inside the register block's region, and both
       cells are FIXED.
     - ``make check-spares``, which fails on a pair that does not abut in one
       row; it failed 7 of 8 pairs on the top placed before the fix.

The review also found sound: every spare input on its own group's tie net and
no output loaded, in all eight DEFs; no spare resized or removed by repair and
no buffer on a tie net; all 16 revision tie cells present with the 8 unused
ones driving nothing; the table and the layouts equal in count; every spare
flop's ``CLK`` on a clock tree leaf; fill placed around the spares; the scan
shift test passing with the spares outside the chains (15,372 partition flops
and 73,214 in all on the chains); and sign-off's structure and equivalence
checks passing at both levels with the spares in. The four-state reset test
runs on the synthesized netlists, which hold no spares, and was not worked.

Review of the metal-only ECO of release 1.3
-------------------------------------------

The change of release 1.3 (*Charoite-QRD interface*, rules marked (1.3)) and
its ECO plan (*Metal-only ECO of release 1.3*, section Plan, with its change
list) were reviewed before the release run, apart from the plan's own
writing, on the specification, the interface, the RTL patch and a trial ECO
layout. The review traced the fan-in cone of every register that the change
touches in the trial netlist and compared it with a model of the patched RTL
on random and exhaustive vectors, traced the scan chains, and read the
trial's timing reports. Distances are Manhattan, between cell centres.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - minor
     - The spare query ranked spares by straight-line distance, where the
       spare plan's reach is Manhattan, so the table of spares used gave
       31.8 um for the read-path OR2 that stood 42.0 um away. The read path
       took g007's OR2 and AND2 only because the status logic had taken
       g009's, while g009's OAI21 and INV were free about 9 um from the gate
       that they join.
     - The query measures Manhattan distance. The read term is an OAI21
       and an INV, which give the same function, and both come from g009,
       8.4 and 9.2 um from the gate.
     - The ECO record's table of spares used; ``make equiv-release``.
   * - E2
     - minor
     - The two new flops went into chains 1 and 5, which already held 1,466
       top flops, so they held 1,467 while chains 0 and 4 held 1,465,
       against the stitch's rule of a spread of at most one.
     - Each new flop goes into a shortest chain, ahead of the nearest flop
       of that chain in a run of its own clock: ``held_data[2]`` into chain
       4 ahead of ``reg_rdata[12]`` (through a spare buffer for shift hold),
       STATUS[2] into chain 0 ahead of ``dropped_beats[3]``. Every chain
       holds 1,466.
     - ``make test-scan`` on the 1.3 top, which traces each chain's length
       and parity.
   * - E3
     - minor
     - A chain that gains one flop gains one inversion, so ``scan_out[0]``
       and ``scan_out[4]`` invert against release 1.2, and patterns made for
       1.2 fail the chain flush there. Neither the record nor the
       integration notes said so.
     - The integration notes' Release 1.3 section says which chains are one
       flop longer and inverted, and that test patterns must be made again
       from the 1.3 netlist.
     - ``make test-scan``; the integration notes.
   * - E4
     - minor
     - The plan's table listed 10 of the 18 spares used, and said that
       ``reg_wdata[2]`` reaches its flop through one buffer, where a chain
       of seven buffers gives it hold. That chain took all six buffers of
       g003, g004 and g007, the groups nearest the front end, for 17.6 ps
       of hold at FF. Two comments of the change list gave 100 um for a
       162 um wire and 110 ps for a clock offset that is 59 ps at FF.
     - The record's table lists every spare used. The hold chain leaves one
       buffer in every group that it draws from. The comments give the
       measured figures.
     - The ECO record against ``spares_used.tsv``.

The review also found sound: a drop just ahead of the aligning beat sets
STATUS[2] and the aligning beat does not; a framing drop right after
alignment counts in DROPPED_BEATS and leaves STATUS[2]; the next state of
STATUS[2] equals the RTL's, with the set winning over a write of 1 at the
same edge and writes of 0 or of bits 0 and 1 leaving bit 2; ID reads
0x5152_0404 and every unused tie drives nothing; a core reset clears the flag
and no beat is taken while the register block is in reset, since the port
opens only after it; a register reset leaves the flag; every QN that the
change reads is the complement of its register; the new flops stay inside
runs of their own clocks, with one lockup at each clock boundary and no
chain ending on a synchronizer stage; and the new paths meet setup and hold
in the trial, the crossing from ``held_data[2]`` to STATUS[2] taking 203 ps
of its 833 ps bound. Not worked: simulation and formal equivalence (run
separately), slow-corner hold apart from the worst corner, and the skew
effect of routing the two changed clock leaf nets again.

Review of the power plan of release 1.4
---------------------------------------

The power plan of release 1.4 (*Charoite-QRD specification*, section Power
management) was reviewed against the requirements, the interface, the
floorplan and the run record *Where the power goes*, without the RTL or the
flow. The findings below are fixed in that section and in the RTL, and each
names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - The SRAM's clock pin is 25 fF. At SS an ICGx1 gate drives it with
       348 ps of slew and ICGx5 with 77 ps, against the 60 ps limit, and no
       repair or tree step resizes a clock gate. Only ICGx6p67DC (57 ps) and
       ICGx8DC (48 ps) pass.
     - The SRAM gate is ICGx8DC, behind its own wrapper
       ``qrd_sram_clock_gate`` (41 ps at SS, enable setup 92 ps).
     - ``make clock-slew`` at every corner on both levels, and sign-off's
       ``clocks`` and ``electrical`` checks.
   * - P2
     - serious
     - The result store's word masks are flags that writes set and a read
       clears. Gated by the write valid alone, a mask that is cleared in a
       cycle with no write stays full (``+test=stall_long``), so the slot's
       next tone counts as complete after its first word.
     - Each slot's mask gate is enabled by a word of that slot written a
       cycle earlier, by the slot being full at the completion pointer, and
       by the reset.
     - ``+test=stall_long``, ``+test=stalls`` and ``+test=bursts_short`` with
       the result store's assertions, and the word mask count of ``make
       test-gating``.
   * - P3
     - moderate
     - The channel buffer's per-SRAM write enables, if gated with the write
       data, keep their ones after the last beat, so SRAMs 1 and 2 of a
       closed bank are written again while the scheduler reads them.
     - The write enables stay on the free clock, decoded by bank a cycle
       early. Only the write data, address and row select are gated, by
       the beat valid.
     - ``+test=workload`` and ``+test=bursts_long``, and the channel buffer
       SRAM count of ``make test-gating`` (clock rises equal to the rows
       written and the quads read).
   * - P4
     - moderate
     - If the station and feedthrough registers load only under their
       valid, the partitions see the last word of a quad in idle cycles
       instead of zeros, and a core reset in mid-quad leaves a live word in
       the launch register.
     - Every register on the distribution and result path is enabled by its
       word strobe, by the strobe of the cycle before and by the reset, so
       it loads the idle words after a beat. Padding lanes are zeroed ahead
       of the launch register.
     - ``+test=bursts_short``, ``+test=reset_busy``, the feedthrough check
       of ``tests/unit/tb_partition.sv`` and the distribution and station
       counts of ``make test-gating``.
   * - P5
     - moderate
     - A gated bank without a reset never loads while its valid stays low,
       so after reset its tag fields stay unknown, and the plan's two
       sections gave different reset rules for gate enables.
     - Every gate's enable includes the reset, so every gated bank loads
       during a reset as it did on a free clock. Both sections give this
       rule.
     - ``make test-reset-x`` (four-state runs from X after each reset).
   * - P6
     - moderate
     - One more gate level on the west strip's latest sinks (611.0 ps in
       release 1.3) would give 651.9 ps against the 650 ps cap and 140.2 ps
       of skew.
     - The gate takes the place of a tree level above the SRAM, and the
       tree is balanced to the gated pins. The 1.4 layouts report insertion
       and skew by class of sink.
     - ``make clock-report`` and ``make clock-slew`` on the 1.4 layouts.
   * - P7
     - moderate
     - Vt recovery that swaps a clock gate to R delays its whole subtree
       (21.0 ps at SS, 7.4 ps at FF for an ICGx2), and a put-back rule on the
       failing data path does not undo it.
     - No cell on a clock path, and no SRAM, spare or tie cell, is swapped.
     - The Vt stage's report, ``make clock-report`` and sign-off after it.
   * - P8
     - moderate
     - The leakage target needs 1.87 mW less at SS. SL to L alone gives at
       most 1.77 mW, and the flow loads no R cells.
     - The flow loads the R libraries for the Vt stage, which swaps L to R
       and SL to L. Sign-off loads them with every kit view.
     - ``make check-leakage`` on the 1.4 layouts.
   * - P9
     - moderate
     - The partition logic target needs 3.31 mW less. The other measures give
       at most 1.92 mW, and the engine measure's only measured part (0.80 mW)
       came from idle cycles, which a gate by phase does not see. The live
       share of each stage had not been measured.
     - Each stage's live share was measured on the workload before the RTL
       changed (section Power management, Engine stages), and 49 stage
       banks a partition are gated, 4,697 flops. A term for the tone in the
       engine would add 4% of the cycles and is left out.
     - Sign-off's power check on the 1.4 partition (``logic_power_mw`` goal)
       and ``make power-report`` by unit.
   * - P10
     - moderate
     - The block and partition targets are met only through the kit's SRAM
       view, which charges every clock edge. Without measure 1 the block
       would be about 353 mW.
     - The plan and the README mark every power figure of a level with
       SRAMs as an estimate on that view, and the power record gives the
       saving of the SRAM gates in two parts.
     - The power record of release 1.4.
   * - P11
     - moderate
     - A gate enable tied high, or an SRAM gate's test enable cut off,
       changes no port, so no bench fails.
     - Own tests count each gate's clock rises against its unit's valid on
       the workload, and the SRAM wrapper's gate in shift.
     - ``make test-gating`` and ``make test-gating-fault`` (fails on an SRAM
       gate and a distribution gate held open and on a cut test enable).
   * - P12
     - minor
     - A scan order that keeps each chain within one clock's leaves would
       break the chain structure of section Test mode.
     - The order is kept within each run of flops between two lockups.
     - ``make test-scan`` and ``make check-floorplan``.
