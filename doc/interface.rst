Charoite-QRD interface
======================

The block ``charoite_qrd`` has three functional interfaces: the ingress stream
from the channel estimator, the egress stream to the detector and the register
port. Each of its four partitions ``qrd_partition`` has a 128-bit input bus, a
128-bit output bus, a feedthrough and a credit return. The arithmetic behind
the data words is given in *Charoite-QRD specification*.

This document describes release 1.4. Rules that changed from release 1.0 are
marked (1.1), those that changed from release 1.1 are marked (1.2), those that
changed from release 1.2 are marked (1.3), and the text beside them says what
the earlier release did. Release 1.4 changes the version field and closes
the filling bank once ingress is disabled and drained (1.4).

Data words
----------

A complex entry is 32 bits, with I in [15:0] and Q in [31:16], both two's
complement. An input row is 128 bits with the entry of column c in
[32c+31:32c], and its entries are Q1.15. A tone arrives as four rows and leaves
as 16 result words of 128 bits. The layout of the result words is the tone
result table of the specification.

Top ports
---------

All ports of the ``clk`` and ``reg_clk`` domains are sampled and driven on the
rising edge.

=====================  ===  =====  =======  ====  ==============================================
Port                   Dir  Width  Clock    Edge  Description
=====================  ===  =====  =======  ====  ==============================================
``clk``                in   1               S     core clock, 833 ps
``rst_n``              in   1      async    S     core reset, active low
``ingress_valid``      in   1      clk      W     beat valid
``ingress_ready``      out  1      clk      W     beat accepted when valid and ready are high
``ingress_data``       in   256    clk      W     [127:0] row 2b, [255:128] row 2b+1, for beat
                                                  b (0 or 1) of the tone
``ingress_exponent``   in   6      clk      W     block exponent of the tone, read on beat 0
``ingress_first``      in   1      clk      W     beat 0 of every tone
``ingress_start``      in   1      clk      W     beat 0 of the first tone of a burst, only with
                                                  ``ingress_first``; optional directly after
                                                  ``ingress_last`` (1.1)
``ingress_last``       in   1      clk      W     beat 1 of the last tone of a burst
``egress_valid``       out  1      clk      E     beat valid
``egress_ready``       in   1      clk      E     beat taken when valid and ready are high
``egress_data``        out  512    clk      E     word w of the tone of lane p in
                                                  [128p+127:128p], on beat w of a quad
``egress_lane_valid``  out  4      clk      E     lane p carries a real tone (low for padding)
``egress_first``       out  1      clk      E     beat 0 of the first quad of a burst
``egress_last``        out  1      clk      E     beat 15 of the last quad of a burst
``reg_clk``            in   1               S     register clock, 3.333 ns, asynchronous to clk
``reg_rst_n``          in   1      async    S     register front end reset, active low
``reg_req``            in   1      reg_clk  S     access request, held until ``reg_ack``
``reg_we``             in   1      reg_clk  S     write when high, read when low
``reg_addr``           in   12     reg_clk  S     byte address, word aligned
``reg_wdata``          in   32     reg_clk  S     write data
``reg_ack``            out  1      reg_clk  S     one-cycle acknowledge
``reg_rdata``          out  32     reg_clk  S     read data, valid with ``reg_ack``
``scan_en``            in   1               S     scan shift enable and clock gate test enable
``scan_mode``          in   1               S     test mode, reset synchronizers bypassed
``scan_in``            in   8               S     scan chain inputs
``scan_out``           out  8               S     scan chain outputs, unspecified outside shift
=====================  ===  =====  =======  ====  ==============================================

Ingress
~~~~~~~

A beat is transferred on a rising ``clk`` edge at which ``ingress_valid`` and
``ingress_ready`` are both high. ``ingress_ready`` comes from flops and does
not depend on ``ingress_valid``. It can be low in any cycle, also between the
two beats of a tone. While ``ingress_valid`` is high and the beat has not been
taken, the source must hold the beat and its flags.

A tone is two beats. Beat 0 carries rows 0 and 1 with ``ingress_first`` high
and the exponent, and beat 1 carries rows 2 and 3 with ``ingress_first`` low.
A burst ends with a beat 1 that has ``ingress_last`` high. A tone starts a
burst when its beat 0 has ``ingress_start`` and ``ingress_first`` high, or
when the last tone kept before it ended a burst (1.1). Only kept tones count:
a dropped beat, a partial tone cut by a framing error and an
``ingress_last`` that is out of place leave the burst state as it was, and a
core reset clears it. A burst has one tone or more and no upper length.
``ingress_exponent`` is ignored on beat 1, and ``ingress_start`` and
``ingress_last`` are ignored on a beat where they are out of place
(``ingress_start`` without ``ingress_first``, ``ingress_last`` on beat 0 or
on a beat with ``ingress_first`` where beat 1 was expected).

The source must still drive ``ingress_start`` on the first burst after every
core reset, because the unpacker aligns only on it (see Framing), and on a
burst that follows one not ended by ``ingress_last``. Directly after a kept
``ingress_last`` it is optional.

Release 1.0 differs in one point: a tone that followed ``ingress_last``
without ``ingress_start`` went to a new bank, but its quad carried no
``egress_first``, so the detector took it as the continuation of the burst
before.

``ingress_ready`` is low only:

- while a core reset is in progress, until the port opens after it,
- while the unpacker's two-beat buffer is full, which happens when both
  channel-buffer banks are closed or a bank is being closed,
- from the next tone boundary on while CONTROL.ingress_enable is 0.

Framing
~~~~~~~

After every core reset the unpacker drops beats until a beat with
``ingress_start`` and ``ingress_first``. That beat aligns the unpacker and is
kept. Each beat dropped before it sets STATUS.align_drop and is not counted in
DROPPED_BEATS (1.3). In release 1.2 these drops were counted in DROPPED_BEATS
and set no flag. They never set STATUS.framing_error. Once aligned, the
unpacker stays aligned until the next core reset and checks every beat:

- A beat without ``ingress_first`` where beat 0 was expected sets
  STATUS.framing_error and is dropped.
- A beat with ``ingress_first`` where beat 1 was expected sets
  STATUS.framing_error. The partial tone (its beat 0) is dropped and the new
  beat is taken as beat 0 of the next tone.

Every beat dropped by these two rules is counted in DROPPED_BEATS. A
dropped tone is not counted in TONES_IN and never reaches a partition.

A beat dropped at ``clk`` edge t (the edge at which it was transferred) sets
STATUS.align_drop or increments DROPPED_BEATS at edge t + 1, and a read
performed at edge t + 2 or later sees it. STATUS.framing_error takes its event
at the same edge t + 1.

Egress
~~~~~~

A beat is transferred on a rising ``clk`` edge at which ``egress_valid`` and
``egress_ready`` are both high. Once ``egress_valid`` is high it stays high,
with the beat unchanged, until the beat is taken or a core reset closes the
port. ``egress_valid`` comes from flops and does not depend on
``egress_ready``, which may change in any cycle.

A quad leaves as 16 beats in word order (w = 0 to 15), and quads leave in
ingress order. ``egress_lane_valid`` is the same on the 16 beats of a quad.
Padding lanes carry zero words. ``egress_first`` is high on beat 0 of a quad
whose lane 0 holds the first tone of a burst, and ``egress_last`` is high on
beat 15 of a quad that holds the last tone of a burst. Because a burst always
starts in lane 0 of a new bank, the first quad of every burst carries
``egress_first``, also for a burst that ``ingress_start`` did not mark (1.1).

A full-rate stream needs ``egress_ready`` high in every other cycle on
average at ``LANES`` = 4, and in every cycle at 8.
Egress data are exact to the bit against the reference model.

Latency
~~~~~~~

The idle latency is counted from the ``clk`` edge that accepts beat 0 of the
first tone after a core reset (or power-on) to the edge that transfers the
first egress beat. It is 190 cycles at ``LANES`` = 4 and 159 cycles at 8 when
the block is empty, ``egress_ready`` is high and the eight beats of the first
quad are accepted on consecutive edges. It is the same after every reset,
whatever the gap between the end of the reset and the first beat, because the
tone-interval counter of every partition stays at 0 until the first word of
the first tone arrives. The table gives the stages at ``LANES`` = 4.

===============================================================  ======
Stage                                                            Cycles
===============================================================  ======
Beats 1 to 7 of the first quad, one a cycle                      7
Two-beat buffer, bank close, quad start and channel-buffer read  5
Distribution to the partition input register                     4
Interval counter from word 0 to the tone start                   32
Group A slot, before group B starts                              16
Group B from its start to its last result word                   115
Write queue and SRAM write                                       2
Word mask, tone-ready flag and the output engine's first read    5
Output register, station and egress register                     3
Transfer with ``egress_ready`` high                              1
Total                                                            190
===============================================================  ======

The first quad is read only after its bank has closed, so the first egress
beat comes 183 cycles (152 at ``LANES`` = 8) after the beat that completes the
first quad (beat 1 of the fourth tone, or the beat with ``ingress_last`` of a
shorter burst). A pause in the first quad delays it by the length of the
pause, and a first burst of one, two or three tones at one beat a cycle gives
184, 186 or 188 cycles (153, 155 or 157 at 8).

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``reg_clk``:

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block performs the access in the ``clk`` domain and answers with
   ``reg_ack`` high for exactly one ``reg_clk`` cycle, with ``reg_rdata``
   valid in that cycle for a read. The access is performed once.
3. The master drops ``reg_req`` in the cycle after ``reg_ack`` or later, and
   may raise it again after that.

``reg_we``, ``reg_addr`` and ``reg_wdata`` must stay stable while ``reg_req``
is high. ``reg_addr[1:0]`` is ignored. ``reg_ack`` takes a few ``reg_clk``
cycles because the request and the acknowledge each cross through a two-flop
synchronizer. A new access starts only after ``reg_req`` has been seen low
following the acknowledge. ``reg_rdata`` is 0 with the acknowledge of a
write.

Outside a core reset the access is performed on one ``clk`` edge, the third
after the ``reg_clk`` edge at which the front end takes the request (the first
edge that samples ``reg_req`` high on an idle port). This holds for reads and
writes alike and at every address. A read performed at edge t returns the
value held before t, and a write performed at t changes the register at t.
Where a ``clk`` edge falls inside the synchronizer's setup window of that
``reg_clk`` edge, the count can start one edge later. The port is idle once
the acknowledge of the previous access has fallen in the ``clk`` domain and
crossed back through its synchronizer.

Registers
---------

All registers are 32 bits and sit in the ``clk`` domain. Addresses are byte
addresses. Reads of other addresses return 0 and writes to them are ignored,
as are writes to read-only registers. Counters wrap at 2^32.

=====  ==============  ======  ===========  ====================================================
Addr   Name            Access  Reset        Content
=====  ==============  ======  ===========  ====================================================
0x000  ID              RO      0x5152_0504  [31:16] 0x5152, [15:8] version 0x05 from the
                                            revision field (1.4, 0x04 in release 1.3,
                                            0x03 in 1.2, 0x02 in 1.1 and 0x01 in 1.0),
                                            [7:0] ``LANES``
                                            (0x04, or 0x08 at 8 lanes)
0x004  CONTROL         RW      0x0000_0001  [0] ingress_enable, [31:1] read as 0
0x008  STATUS          RW1C    0x0000_0000  sticky flags, [0] lane_mismatch,
                                            [1] framing_error, [2] align_drop (1.3),
                                            [31:3] read as 0
0x00C  TONES_IN        RO      0            tones accepted by the unpacker
0x010  TONES_OUT       RO      0            real tones delivered at egress
0x014  DROPPED_BEATS   RO      0            beats dropped by the unpacker once aligned
                                            (1.3)
=====  ==============  ======  ===========  ====================================================

CONTROL.ingress_enable
  When it is 0, ``ingress_ready`` goes low at the next tone boundary and stays
  low. A tone whose beat 0 has been accepted is completed first. Tones already
  accepted are processed and delivered without further input. Once the
  unpacker holds no beat and the other channel-buffer bank has drained, the
  bank that is filling closes, and a short last quad leaves padded, with
  ``egress_first`` only if its first tone starts a burst and ``egress_last``
  only if one of its tones ended the burst. Setting it to 1 opens the port
  again. If the bank closed, the next tones of an unterminated burst go to
  lane 0 of the next bank and continue the burst without ``egress_first``
  (1.4). In earlier releases the short quad stayed in the channel buffer
  until more tones arrived.
  A write performed at ``clk`` edge t reaches ``ingress_ready`` at edge
  t + 1. A write of 1 raises it there unless one of the other two conditions
  for a low ``ingress_ready`` holds. A write of 0 lowers it there unless a
  tone is open after that edge, which is the case when beat 0 of a tone has
  been kept at t + 1 or earlier and its beat 1 has not been taken by then.

STATUS.lane_mismatch
  Set when the four lanes of a result beat in the merge differ in
  ``out_valid``, quad index or word index. Padding lanes take part in the
  check.

STATUS.framing_error
  Set when ``ingress_first`` is missing or out of place, as described under
  Framing. The drops after a core reset, before the first ``ingress_start``,
  do not set it.

STATUS.align_drop (1.3)
  Set when a beat is dropped while the unpacker waits for alignment after a
  core reset, as described under Framing. A source that starts before
  ``ingress_start`` therefore sets it, and a broken stream sets
  STATUS.framing_error instead. A core reset clears it, and the drops after
  that reset set it again. A register reset alone leaves it as it is. In
  release 1.2 the bit read as 0.

TONES_IN
  Incremented when beat 1 of a tone is accepted and kept. A beat 1 kept at
  ``clk`` edge t increments the counter at edge t + 1, and a read performed at
  edge t + 2 or later sees it.

TONES_OUT
  Incremented on the transfer of beat 15 of a quad by the number of lanes with
  ``egress_lane_valid`` high. A beat 15 transferred at ``clk`` edge t
  increments the counter at edge t + 1, and a read performed at edge t + 2 or
  later sees it.

DROPPED_BEATS
  Incremented for every accepted beat that the unpacker drops once it is
  aligned, which are the drops that set STATUS.framing_error (1.3). In release
  1.2 it also counted the beats dropped before alignment.

A write of 1 to a STATUS bit clears it, and a write of 0 leaves it.

Revision field
~~~~~~~~~~~~~~

The version field of ID comes from a revision cell of tie cells in the
register block (1.2). Every bit has a tie-high and a tie-low cell, placed
side by side. The cell that gives the bit's value drives the read path, and
the opposite cell drives nothing. A metal-only change can therefore set any
bit of the field by moving that bit's wire to the other cell, and ID then
reads the new value. In release 1.1 the version was a constant of the read
logic, so changing it took new cells.

The cells are named below ``u_register_block.u_revision``, and field bit n is
ID bit n + 8.

=========  =====  =======================  =======================
Field bit  Value  Driving cell             Unused cell
=========  =====  =======================  =======================
0, 2       1      ``g_bit[n].u_high``      ``g_bit[n].u_low``
1          0      ``g_bit[n].u_low``       ``g_bit[n].u_high``
3 to 7     0      ``g_bit[n].u_low``       ``g_bit[n].u_high``
=========  =====  =======================  =======================

Release 1.4 sets the version 0x05 in the RTL, and synthesis wires the cells
as the table gives (1.4). Release 1.3 had set 0x04 on the 1.2 layers by
moving the wires of bits 0, 1 and 2 to their other cells. In release 1.2 bits
0 and 1 were driven by ``u_high`` and bit 2 by ``u_low``.

Partition ports
---------------

Every partition port is synchronous to the rising edge of ``clk``.

=================  ===  =====  ==================================================
Port               Dir  Width  Description
=================  ===  =====  ==================================================
``clk``            in   1      core clock
``rst_n``          in   1      synchronous reset, active low, from the top's
                               reset pipeline
``in_valid``       in   1      input word strobe
``in_data``        in   128    row w of the tone as word w, four consecutive
                               cycles a tone
``in_tag``         in   14     tone tag, see below
``out_valid``      out  1      high for one cycle with every word sent
``out_data``       out  128    word w of the head tone
``out_tag``        out  11     word tag, see below
``out_advance``    in   1      read the next word into the output register if a
                               complete tone is stored
``ft_in``          in   143    feedthrough input
``ft_out``         out  143    ``ft_in`` through one station register
``credit_return``  out  1      one pulse for every result slot freed
``scan_en``        in   1      clock gate test enable
``scan_in``        in   8      scan chain inputs
``scan_out``       out  8      scan chain outputs, unspecified outside shift
=================  ===  =====  ==================================================

=======  ========  ==========================================================
Field    ``in``    Meaning
=======  ========  ==========================================================
first    [0]       word 0 of the tone
valid    [1]       real tone (0 for padding)
start    [2]       first tone of a burst
end      [3]       last tone of a burst
exp      [9:4]     block exponent
quad     [13:10]   quad index, quads started since reset modulo 16
=======  ========  ==========================================================

=======  ========  ==========================================================
Field    ``out``   Meaning
=======  ========  ==========================================================
word     [3:0]     word index w of the head tone
quad     [7:4]     quad index
valid    [8]       real tone
start    [9]       first tone of a burst
end      [10]      last tone of a burst
=======  ========  ==========================================================

The feedthrough bundle packs the valid in bit 0, the data in [128:1] and the
tag in [142:129]. An output bundle on the feedthrough carries
{3'b0, ``out_tag``, ``out_data``, ``out_valid``}.

Input bus
~~~~~~~~~

A tone arrives as four words on consecutive cycles with ``in_valid`` high,
word 0 first. The top sends the tag with every word, and the partition takes
every tag field from word 0. A padding tone has zero words and a tag that is
zero but for the quad index and the first flag. The input buffer holds two
tones. The top sends at most one tone every ``TONE_INTERVAL`` cycles to every
partition and sends a tone only against a credit, so the input buffer never
overflows and ``in_valid`` has no ready. The four partitions receive word 0
of a quad on the same edge.

Output bus
~~~~~~~~~~

``out_advance`` is registered at the partition input. If a complete tone is
stored, the next word is read from the result store in the following cycle
and captured by the output register in the cycle after, so ``out_valid`` is
high for one cycle three cycles after ``out_advance`` at the pin. An advance
while no complete tone is stored sends nothing, and ``out_valid`` stays low
for it. The words of a tone are sent in order 0 to 15.

Credits
~~~~~~~

The top holds a credit counter for every partition, 128 after reset,
decremented when a quad starts and incremented one cycle after every
``credit_return`` pulse. A partition pulses ``credit_return`` for one cycle
when word 15 of a tone has been read from its result store. A credit is one
result slot.

Concurrent requests
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource, and says where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A bank closes while the unpacker writes
     - A bank closes only between tones. A tone whose beat 0 has been written
       is completed in the same bank. In the cycle in which a bank closes the
       channel buffer takes no beat (the unpacker holds it), and the next
       tone goes to the other bank at n = 0. A
       close at a quad boundary waits for the next n with n mod 4 = 0.
   * - ``ingress_last`` and a full bank on the same tone
     - The bank closes once. The next burst starts in the other bank at n = 0.
       An empty bank is never closed.
   * - ``ingress_start`` while the bank holds tones of an unterminated burst
     - The bank closes before the new tone, which goes to lane 0 of the
       other bank. The last quad of the old burst is padded and carries no
       ``egress_last``.
   * - ``ingress_start`` in the middle of a tone
     - The beat carries ``ingress_first`` where beat 1 was expected, so
       STATUS.framing_error is set and the partial tone is dropped and
       counted in DROPPED_BEATS. The beat is taken as beat 0 of the first
       tone of a new burst, which starts in lane 0 as in the case above.
   * - A tone with ``ingress_start`` cut by a beat 0 without it, while the
       bank holds tones of an unterminated burst
     - The bank closes when the beat with ``ingress_start`` is written, and
       stays closed when that tone is cut. The tone that replaces it goes to
       lane 0 of the other bank. Its quad carries no ``egress_first``, since
       the tone that opened the burst was dropped, and the old burst's last
       quad is padded without ``egress_last``. Release 1.0 behaves the same;
       its documents had put the replacing tone into the old burst's quad.
   * - A tone after ``ingress_last`` without ``ingress_start`` (1.1)
     - The bank closed after the tone with ``ingress_last``, so the tone goes
       to lane 0 of the other bank, and its quad carries ``egress_first``.
       With ``ingress_start`` the outcome is the same, as in release 1.0.
   * - A framing error on the first tone after ``ingress_last`` (1.1)
     - A beat without ``ingress_first`` is dropped, and a partial tone cut by
       a new beat 0 is dropped. Neither is a kept tone, so the next kept tone
       still opens the burst and its quad carries ``egress_first``.
   * - ``ingress_last`` on a tone that a framing error cuts
     - The tone is dropped, so the burst has not ended, and the next kept tone
       continues it unless it carries ``ingress_start``.
   * - ``ingress_enable`` = 0 across the end of a burst (1.1)
     - The tone with ``ingress_last`` is completed and its bank closes. The
       first tone kept after the port opens again opens a burst, whatever the
       length of the gap.
   * - A core reset between the end of a burst and the next tone (1.1)
     - The reset clears the burst state and the unpacker aligns again on a
       beat with ``ingress_start`` and ``ingress_first``, so a burst sent
       without ``ingress_start`` after the reset is dropped and counted in
       DROPPED_BEATS, as after any core reset.
   * - A register access during a core reset
     - From the third ``clk`` edge of the reset the register block takes no
       new access. An access that it has performed is acknowledged, and the
       register block is reset after that handshake has completed. An access
       that has not been performed waits and is performed after the reset,
       on the reset values. The register block leaves reset at edge 4 of the
       release, so an access that waited is performed at edge 7 of the
       release, or on the third edge after its take if that is later.
   * - A register access during ``reg_rst_n``
     - ``reg_ack`` stays low and the access is not acknowledged. If the
       request had already crossed, the core may have performed it. If
       ``reg_req`` is still high when the port reopens, the access is started
       again, performed and acknowledged, so it can be performed twice. A
       repeated write of 1 to STATUS can then clear a flag that was set
       between the two. An access raised in the first cycle after the port
       reopens is performed and acknowledged normally.
   * - An ``egress_ready`` stall with ``out_advance`` in flight
     - Every advance in flight holds a free slot of the egress FIFO and the
       egress register, so its beat is stored and none is lost or repeated.
       No new advance is issued while no slot is free.
   * - A write and a read of one result-store SRAM in one cycle
     - The read wins. The write waits in the SRAM's two-word queue and is
       written in the next cycle without a read. A tone is readable only
       after all 16 of its words are in the SRAMs, so a read never needs a
       queued word.
   * - Group A and group B words for one result-store SRAM
     - They never meet. At ``LANES`` = 8 engine B writes its words one cycle
       after engine A, and at 4 the group B words follow 16 cycles after the
       group A words, so every SRAM takes at most one word a cycle.
   * - A STATUS flag is set in the cycle in which a write of 1 clears it
     - The set wins, and the flag reads 1 afterwards, so the new event is
       kept. This holds for STATUS.align_drop too (1.3).
   * - A beat dropped before alignment directly ahead of the aligning beat (1.3)
     - The dropped beat sets STATUS.align_drop and the aligning beat is kept.
       A beat dropped in any later cycle, before the next core reset, is a
       framing drop: it is counted in DROPPED_BEATS and never sets
       STATUS.align_drop.
   * - A core reset while STATUS.align_drop is set (1.3)
     - The flag is cleared with the rest of STATUS. The unpacker is then
       unaligned again, so every beat that the port takes before the next
       ``ingress_start`` with ``ingress_first`` sets the flag again. No beat
       is taken while the reset is in progress.
   * - A register reset while STATUS.align_drop is set (1.3)
     - The flag keeps its value, as do the other flags and the counters,
       because ``reg_rst_n`` resets only the register front end. A write of
       1 to STATUS[2] held through that reset can be performed twice, as
       for the other bits.
   * - A counter is read in a cycle in which it increments
     - The read returns the value held before that increment. The increment
       is not lost and shows on the next read. All 32 bits are read on one
       ``clk`` edge.
   * - ``egress_first`` and ``egress_last`` in a burst of one quad
     - Both are given in the same quad, ``egress_first`` on beat 0 and
       ``egress_last`` on beat 15. They never fall on one beat, because a
       quad is always 16 beats.
   * - A quad start and a returned credit in one cycle
     - The credit counter is unchanged.
   * - Both resets at once
     - Each domain resets as it would alone. Their order of assertion and
       release is free.
   * - STATUS.lane_mismatch and STATUS.framing_error in one cycle
     - Both flags are set.
   * - TONES_IN, TONES_OUT and DROPPED_BEATS incrementing in one cycle
     - Every counter takes its own increment.
   * - A CONTROL write of ingress_enable = 0 in the middle of a tone
     - The tone is completed and ``ingress_ready`` goes low at the next tone
       boundary.
   * - ``ingress_enable`` = 0 with a short quad of an unterminated burst in
       the filling bank (1.4)
     - The bank closes once the unpacker holds no beat and the other bank has
       drained, and the short quad leaves padded, without ``egress_last``.
       Tones written to the port after ``ingress_enable`` returns to 1 go to
       lane 0 of the other bank and continue the burst. If the port is
       enabled again before the other bank has drained, the bank stays open
       and the burst goes on in it.
