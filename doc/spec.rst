Charoite-QRD specification
==========================

Charoite-QRD is the multi-permutation QR preprocessor of the NR MIMO modem.
For every tone (subcarrier) it takes a 4x4 complex channel matrix H with 16-bit
I and Q entries and a block exponent. For each of the four streams k it
triangularizes H P_k by complex Householder reflections, where the permutation
P_k orders column k last, so the detector can rank the streams. The block is
built in ASAP7 at 1.2 GHz as a top level ``charoite_qrd`` and four instances
(``u_partition_0`` to ``u_partition_3``) of one hardened partition
``qrd_partition``.

Ports, registers and the transfer rules of every interface are given in
*Charoite-QRD interface*. The sizes of the floorplan are derived in
*Floorplan*, and the port budgets of the partition in *Partition port
budgets*.

Algorithm
---------

The four permutations form two groups. The permutations of a group share their
first two columns, so the first two reflections of a group are computed once
and only the last reflection branches.

=====  ===============  ===================  ===================
Group  Leading columns  Branch a             Branch b
=====  ===============  ===================  ===================
A      0, 1             2 then 3 (stream 3)  3 then 2 (stream 2)
B      2, 3             0 then 1 (stream 1)  1 then 0 (stream 0)
=====  ===============  ===================  ===================

A group takes a 4-row reflection, a 3-row reflection and two 2-row
reflections, so a tone takes eight reflections. A reflection of m rows that is
applied to k later columns costs m*k complex products for the dot products and
m*k for the rank-one update. That is 44 products a group and 88 a tone. Every
reflection needs three inverse square roots (of the column norm, of the
magnitude of the leading entry and of the reflector norm), 24 a tone.

Each reflection is Q = I - u u^H with \|u\|^2 = 2. A zero column gives u = 0
(the identity) with a zero scale factor, and a zero leading entry takes a phase
of 1.

Targets
-------

These are the specification's limits. The sign-off limits of both levels
(``signoff/charoite_qrd.limits.toml`` and ``signoff/qrd_partition.limits.toml``)
hold the figures that sign-off measures, and project scripts check the rest.

====================================  =========================================
Item                                  Target
====================================  =========================================
Core clock ``clk``                    833 ps (1.2 GHz)
Register clock ``reg_clk``            3.333 ns (300 MHz), asynchronous to ``clk``
Scan shift                            10 ns on both clocks
Clock uncertainty                     25 ps setup, 8 ps hold
Corners                               SS 0.63 V 100 C with OCV, hold also at FF
Ingress input delay                   300 ps
Egress output delay                   420 ps
Register port delays                  1.6 ns at each end
Pin edges                             ingress west, egress east, register
                                      port, clocks and scan south
Outline                               2:1 rectangle, fixed at RTL freeze
Partition start utilization           63 %
Plain top channel width               12 um at most
Routing layers                        partitions M1 to M6, top to M7,
                                      M8 and M9 for power
Clock insertion delay                 650 ps at most, block pin to every flop
                                      and SRAM clock pin
Clock skew                            120 ps at most
Static IR drop                        3 % a rail, each SRAM counted at 2 mW
SLVT share                            35 % of cells at most
Distribution latency                  4 cycles at most, channel-buffer read
                                      to partition input register
Result latency                        4 cycles at most, partition output
                                      register to egress register
Throughput                            one tone every ``TONE_INTERVAL`` / 4
                                      cycles (8 cycles, 150 M tones/s, at
                                      ``LANES`` = 4)
====================================  =========================================

Release 1.4 adds power targets, at TT on the workload unless a row names
another corner. They stand as goals in the project's own sign-off
configuration of each level, and the leakage target is checked by ``make
check-leakage``.

====================================  =========================================
Item                                  Target (1.4)
====================================  =========================================
Block power, each partition at its    260 mW at most
own run's power
Partition power                       56.0 mW at most
Partition logic, SRAMs apart          34.0 mW at most
Top logic, SRAMs and partitions       12.5 mW at most
apart
Partition clock power                 6.0 mW at most
Top clock power                       4.2 mW at most
Logic leakage of the block at SS,     4.8 mW at most
100 C, SRAMs apart
====================================  =========================================

Releases
--------

This specification describes release 1.4. Releases 1.0 to 1.3 stay
buildable. Release 1.1 was made from the routed top of 1.0 by a functional ECO
that left the partitions as they were (*Functional ECO of release 1.1*).
Release 1.2 has the function of 1.1 on new base layers at both levels, laid
out from the RTL. Release 1.3 is a metal-only change of the routed 1.2 top,
made with its spare cells and revision cell (*Metal-only ECO of release
1.3*). Release 1.4 has the function of 1.3 on new base layers at both levels,
laid out from the RTL. Rules that changed from 1.0 are marked (1.1), those
that changed from 1.1 are marked (1.2), and those that changed from 1.2 are
marked (1.3), here and in *Charoite-QRD interface*. Release 1.4 changes no
rule but the version field (1.4).

=======  ================================================================
Release  Change
=======  ================================================================
1.0      first release
1.1      A tone kept after a tone with ``ingress_last`` opens a new burst,
         with or without ``ingress_start``, so its quad carries
         ``egress_first``. The ID register's version field is 0x02.
1.2      New base layers with the function of 1.1. The ID register's
         version field is 0x03 and comes from a revision cell, which a
         metal-only change can set.
1.3      Beats dropped before alignment after a core reset set the new
         sticky flag STATUS.align_drop and are no longer counted in
         DROPPED_BEATS. The ID register's version field is 0x04. The
         partition and the top's base layers are those of 1.2.
1.4      New base layers with the function of 1.3 and the power
         measures of section Power management. The ID register's
         version field is 0x05, set by the revision cell's RTL value.
=======  ================================================================

Structure
---------

The sizing parameter ``LANES`` (update lanes per partition) is 4. It was
planned at 8, but the first synthesis gave 145,074 cells a partition at 8
lanes and 75,117 at 4, and 4 comes nearest the planned 70,000 (run record
*First synthesis of both levels*). The RTL also supports 8, which doubles the
throughput. Values 5 to 7 would leave lanes idle and are not supported.
The corrected planned size is 78,000 cells a partition and 25,000 at the top,
about 338,000 in the block (synthesis of commit 3f91c7a, run record
*Placement with the divided result store*), against the plan's 70,000, 30,000
and 310,000.
``LANES`` is set in ``qrd_pkg`` and the partition is instantiated without a
parameter override. Two constants are derived from it.

==================  ==================  =========  =========
Constant            Definition          LANES = 8  LANES = 4
==================  ==================  =========  =========
``ENGINES``         LANES / 4           2          1
``TONE_INTERVAL``   32 / ENGINES        16         32
Cycles per tone     TONE_INTERVAL / 4   4          8
==================  ==================  =========  =========

Top units
~~~~~~~~~

Ingress unpacker (``qrd_ingress_unpacker``)
  Two 256-bit beats make a tone. Beat 0 carries rows 0 and 1, beat 1 carries
  rows 2 and 3, and the block exponent is read with beat 0. The unpacker
  checks the framing at the port, reports accepted tones, dropped beats and
  its alignment to the register block, and passes the beats that it keeps
  through a two-beat buffer to the channel buffer. The register block tells a
  drop before alignment from a framing drop by the alignment (1.3).

Channel buffer (``qrd_channel_buffer``, ``qrd_exponent_store``)
  Two banks of four 256x128 SRAMs, 256 tones a bank, used as a ping-pong
  buffer (512 tones). The unpacker fills one bank while the quad scheduler
  reads the other. Beside it sits the exponent store, 512 tones of flops that
  hold the exponent and the burst flags of every tone. A tone's start flag is
  set when its beat 0 carries ``ingress_start`` or when the last tone kept
  before it carried ``ingress_last`` (1.1). The exponent store keeps that
  second condition in one flop, written when a beat 1 is kept and cleared by
  a core reset.

Quad scheduler and distribution (``qrd_quad_scheduler``, ``qrd_distribution``)
  The scheduler reads one quad (four tones) of a closed bank in four cycles.
  A 4x4 rotation after the SRAM outputs sends every word to its partition's
  128-bit bus, and the words reach the partitions through the read register,
  the launch register and one station.

Result merge (``qrd_result_merge``, ``qrd_egress_fifo``)
  Stations, the egress FIFO and the egress register. The merge issues
  ``out_advance`` to the four partitions, checks the lane alignment of every
  beat and forms the egress flags.

Register block (``qrd_register_block``, ``qrd_register_front_end``, ``qrd_revision``)
  Control, status flags and counters in the ``clk`` domain, and a front end in
  the ``reg_clk`` domain. An access crosses as one request/acknowledge
  handshake with held address and data. The version field of the ID register
  is read from the revision cell ``qrd_revision``, two tie cells a bit, and
  its value, 0x05 in release 1.4, 0x04 in 1.3 and 0x03 in 1.2, is set by the
  wiring of that cell (1.2).

Reset control (``qrd_reset_control``)
  Reset synchronizers of both domains and the reset distribution pipeline.

Partition units
~~~~~~~~~~~~~~~

Input buffer (``qrd_input_buffer``)
  Two tones of four 128-bit words with their tags, in FIFO order.

Engine (``qrd_engine``)
  Everything from the input buffer to the write port of the result store:
  the sequencer, the working store, the norm unit (sums of squares and
  inverse square roots), the reflector unit and the update array
  (``qrd_sequencer``, ``qrd_working_store``, ``qrd_norm_unit``,
  ``qrd_reflector_unit``, ``qrd_update_array``). At
  ``LANES`` = 8 there are two engines. Engine A (lanes 0 to 3, root pipeline 0)
  runs group A and engine B (lanes 4 to 7, root pipeline 1) runs group B of
  the same tone. At ``LANES`` = 4 the one engine runs group A and then group B
  of a tone in consecutive 16-cycle slots.

Result store (``qrd_result_store``, ``qrd_write_queue``)
  Eight 256x128 SRAMs holding 128 tone slots of 16 words. SRAMs 0 to 3 hold
  the R factors and SRAMs 4 to 7 the reflector sets, two words of every tone
  in each. Every SRAM has a two-word write queue.

Output engine (``qrd_output_engine``)
  Reads one word per ``out_advance`` into the output register and returns a
  credit when the last word of a tone has been read.

Feedthrough (``qrd_feedthrough``)
  ``ft_in`` to ``ft_out`` through one station register. The feedthrough of a
  west partition carries the input bus of its east neighbour, and the
  feedthrough of an east partition carries the results of its west
  neighbour.

Arithmetic primitives
~~~~~~~~~~~~~~~~~~~~~

The primitives are fully pipelined. Each takes one issue a cycle, never
stalls and has registered outputs. Their latencies are constants of
``qrd_pkg``, and the schedule generator reads them from there.

===================  ==============================================  =======
Unit                 Function                                        Latency
===================  ==============================================  =======
``qrd_sumsq``        sums of squares s and a of a column             3
``qrd_root``         zero flag, inverse square root and square root  7
``qrd_phase``        phase, R diagonal, pg and w of a reflection     6
``qrd_vector``       reflector entries u, two 2-row reflections      3
                     packed in one issue
``qrd_lane``         one complex lane, dot or update mode            4
``qrd_dot_tree``     sum of four masked lanes, and the sums of       1
                     lanes 0+1 and lanes 2+3
===================  ==============================================  =======

Schedule
~~~~~~~~

Every group runs a static modulo schedule in a 16-cycle slot. A slot holds
12 lane issues (three dot and three update issues for step 1, two and two for
step 2, and one packed dot and one packed update for steps 3a and 3b), 12 root
issues and the sums of squares, phase and vector issues that these need. In
the packed issues branch b uses lanes 0 and 1 and branch a uses lanes 2 and 3.
A dot product must have left the adder tree before its update issues, and a
step starts only from columns that the previous step has updated. The
schedule is generated by ``scripts/gen_schedule.py`` from the reflection tree
and the unit latencies. The generator checks every resource for conflicts
modulo 16 and writes ``rtl/qrd_schedule_pkg.sv``. The chain of sums of
squares, root, phase, root, vector, dot, tree and update sets the latency of a
step. With the unit latencies above a group takes 115 cycles from its start to
its last result word, so an engine holds eight groups in flight in its
working store.

An engine starts a tone at a tone-interval boundary when the input buffer
holds a complete tone. Its interval counter stays at 0 after reset until the
first word of the first tone arrives, and then runs freely. Four partitions
that receive word 0 on the same edge therefore stay in lockstep wherever the
reset was released.

Data formats and arithmetic
---------------------------

The model and the RTL agree on every bit. Values are integers with an implied
binary point, and "f frac" means f fractional bits. ``>>`` is an arithmetic
(floor) shift and min is taken on the integers. Three functions are used.

::

  rnd(v, n)    = (v + 2^(n-1)) >> n
  satW(v)      = v clamped to [-2^(W-1), 2^(W-1) - 1]
  sat18sym(v)  = v clamped to [-(2^17 - 1), 2^17 - 1]

Formats
~~~~~~~

=====================  ========================  =====================================
Quantity               Format                    Note
=====================  ========================  =====================================
Input entry            signed 16, 15 frac        Q1.15 per component
X, working entry       signed 20, 17 frac        x = in16 << 2
U, reflector entry     signed 18, 16 frac        saturated with sat18sym
D, dot result          signed 21, 17 frac
L, lane dot output     signed 23, 17 frac        one row of conj(u) y
S, sums of squares     unsigned 40, 34 frac      also w
P, phase               signed 18, 16 frac
pg                     signed 22, 17 frac
Root y                 unsigned 17, 15 frac      value in (1, 2]
Root e                 signed 6                  -3 to 16
Root q                 unsigned 20, 17 frac
=====================  ========================  =====================================

A complex entry is 32 bits with I (real) in [15:0] and Q (imaginary) in
[31:16], both two's complement. An input row is 128 bits with the entry of
column c in [32c+31:32c].

Root unit
~~~~~~~~~

For an input s (40 bits, 34 frac) the root unit gives a zero flag and y, e and
q, where 1/sqrt(s) = y * 2^(e-15) and sqrt(s) = q * 2^-17.

::

  if s == 0:  zero = 1, y = 0, e = 0, q = 0
  lz  = leading zeros of s in 40 bits
  k   = lz & ~1
  m   = (s << k) mod 2^40                  # m >= 2^38
  idx = m >> 33                            # 32 to 127
  y0  = SEED[idx]
  mh  = m >> 22                            # 18 frac
  t1  = (y0 * y0) >> 14                    # 16 frac
  t2  = (mh * t1) >> 18                    # 16 frac
  t3  = 3 * 2^16 - t2                      # 16 frac
  y   = min((y0 * t3) >> 17, 2^17 - 1)     # 15 frac
  e   = k/2 - 3
  q   = (mh * y) >> (13 + k/2)             # 17 frac

The seed table holds SEED[idx] = floor(2^15 / sqrt((idx + 0.5) / 128) + 0.5)
for idx from 32 to 127. The Newton step is y = y0 (3 - m y0^2) / 2 in these
formats.

Sums of squares
~~~~~~~~~~~~~~~

For the rows R of a step with leading row r0, over column entries x_r in X:

::

  s = min(sum over r in R of (x_r.re^2 + x_r.im^2), 2^40 - 1)
  a = x_r0.re^2 + x_r0.im^2

Reflector, phase part
~~~~~~~~~~~~~~~~~~~~~

From the sums s and a, root(s) = (zs, ys, es, qs) and root(a) = (za, ya, ea,
qa), for each component c of re and im:

::

  phase.re = 2^16, phase.im = 0                if za
  phase.c  = (x_r0.c * ya) >> (16 - ea)        otherwise
  nrm      = qs
  g        = nrm + qa                          # 17 frac, unsigned
  alpha.c  = sat20(-((phase.c * nrm) >> 16))   # R diagonal, 17 frac
  pg.c     = (phase.c * g) >> 16               # 17 frac
  w        = min(pg.re^2 + pg.im^2 + s - a, 2^40 - 1)   # 34 frac

w is the squared norm of the vector z below. It is taken from pg and the
sums rather than from the roots, so that \|u\|^2 = 2 holds however coarsely
the roots resolve a small column.

Reflector, vector part
~~~~~~~~~~~~~~~~~~~~~~

From root(w) = (zw, yw, ew), with z_r0 = pg and z_r = x_r for the other rows of
R:

::

  ys    = rnd(yw * 92682, 16)                  # 15 frac
  u_r.c = 0                                    if zw
  u_r.c = sat18sym((z_r.c * ys) >> (16 - ew))  otherwise

Lanes
~~~~~

In dot mode a lane forms conj(u) y and the tree sums the rows of R. In update
mode a lane subtracts u d from the column entry.

::

  L.re  = rnd(u.re * y.re + u.im * y.im, 16)   # 17 frac
  L.im  = rnd(u.re * y.im - u.im * y.re, 16)
  d.c   = sat21(sum over r in R of L_r.c)

  P.re  = rnd(u.re * d.re - u.im * d.im, 16)
  P.im  = rnd(u.re * d.im + u.im * d.re, 16)
  y'.c  = sat20(y.c - P.c)

Group steps
~~~~~~~~~~~

A group with column order (c0, c1, c2, c3) works on its own copy of X. Group A
uses (0, 1, 2, 3) and group B uses (2, 3, 0, 1). Steps 3a and 3b both start
from the matrix after step 2.

====  ======  ====  ======  ========  ==========================================
Step  Rows    r0    Column  Trailing  R entries
====  ======  ====  ======  ========  ==========================================
1     0 to 3  0     c0      c1 c2 c3  r00 = alpha1, r01 r02 r03 = row 0 of c1,
                                      c2, c3 after the update
2     1 to 3  1     c1      c2 c3     r11 = alpha2, r12 r13 = row 1 of c2, c3
                                      after the update
3a    2, 3    2     c2      c3        r22a = alpha3a, r23a r33a = rows 2 and 3
                                      of c3 after the update
3b    2, 3    2     c3      c2        r22b = alpha3b, r23b r33b = rows 2 and 3
                                      of c2 after the update
====  ======  ====  ======  ========  ==========================================

Every step gives its reflector u = sigma z (one entry for each row of R) and
the scale factor sigma = 1/sqrt(w/2) = ys * 2^(ew-15). For each trailing
column j, a step forms the dot product d_j over its rows and then updates
column j on those rows.

Output encoding
~~~~~~~~~~~~~~~

Every result is a 32-bit slot with I (re) in [15:0] and Q (im) in [31:16].

============  =====================================================
Slot kind     Encoding per component
============  =====================================================
R entry       Q3.13, sat16(rnd(v, 4)) of the X value
Reflector     Q2.14, sat16(rnd(v, 2)) of the U value
Scale         0 if zw, else [15:0] = min(rnd(ys, 1), 0xFFFF) (unsigned
              Q2.14) and [31:16] = ew sign-extended
Info          [5:0] = the tone's exponent as received, [31:6] = 0
============  =====================================================

A scale word with mantissa M and exponent E stands for sigma = M * 2^(E-14).
The exponent passes through unchanged. R scales with 2^exponent, u is free of
scale and sigma scales with 2^-exponent.

Tone result
~~~~~~~~~~~

A tone's result is 16 words of 128 bits. A block of four words holds 16 slots,
slot i of a block in word (i div 4) of the block at bits [32(i mod 4)+31 :
32(i mod 4)].

=====  ====================  =================================================
Words  Block                 Slots 0 to 15
=====  ====================  =================================================
0-3    group A R             r00 r01 r02 r03 r11 r12 r13 r22a r23a r33a r22b
                             r23b r33b 0 0 info
4-7    group B R             as group A
8-11   group A reflectors    u1 rows 0 to 3, u2 rows 1 to 3, u3a rows 2 and 3,
                             u3b rows 2 and 3, sigma1 sigma2 sigma3a sigma3b 0
12-15  group B reflectors    as group A
=====  ====================  =================================================

A padded tone is an all-zero matrix with exponent 0, and its result is 16
zero words.

Error budget
------------

The arithmetic is held to the budget below against a double-precision
complex Householder decomposition of H P_k. The method and the figures for
reduced-scale and singular tones are given in *Reference model* (section
Error budget). The budget applies to normalized tones, whose largest entry is
at least half of full scale, with a condition number below 100. The block
exponent must be chosen so that every tone is normalized in this sense,
because the reflectors lose about one bit of accuracy for every bit of unused
input range. An entry's error is the magnitude of the complex difference, in
LSB of its output format. The largest entry is the largest I or Q magnitude,
and the condition number is the ratio of the largest to the smallest
singular value.

The reference takes the phase p of every reflection from the leading entry of
the block's reflector. Where the leading entry x_r0 of a column is small
against the column norm, rounding turns its phase, and the reflector, its row
of R and the later steps of the branch turn with it, while the decomposition
stays as accurate. The phase error \|x_r0\| \|p - p0\|, with p0 the phase of
x_r0, holds the block to the phase convention instead. The scale factor is
compared as 1/sigma, because its relative error grows as the column norm
falls.

================================  ========  =======  ========================
Quantity                          Measured  Limit    Unit
================================  ========  =======  ========================
R entry error, maximum            12.11     96       LSB of Q3.13
R entry error, rms                0.545     1.5      LSB of Q3.13
Reflector entry error, maximum    70.28     384      LSB of Q2.14
Scale factor error, maximum       3.61      16       LSB of Q3.13, on 1/sigma
Phase error, maximum              3.62      24       LSB of Q3.13
Reconstruction error, maximum     7.91      16       LSB of Q3.13
Unitarity error, maximum          8.85e-4   2.0e-3
Reflector norm error, maximum     4.69e-4   1.0e-3   on \|u\|^2 = 2
================================  ========  =======  ========================

The reconstruction error is the largest entry of Q R - H P_k, with Q the
product of the decoded reflectors, and the unitarity error is the largest
entry of Q^H Q - I.

The measured figures come from ``make test-model`` with seed 1, which fails
when a limit is exceeded. Its 32,226 normalized tones are 2224 from the 512
tones of ``tests/cases/tones.hex`` and 4000 random tones, 20,000 drawn with
condition numbers log-uniform from 2 to 100, 10,000 drawn at the edge of the
budget (condition numbers from 90 to 100, largest entry within 1024 of half
scale) and two fixed tones. Of these, 10,516 have a condition number from 90
to 100. The R and reflector errors grow with the condition number, because
the last columns of an ill-conditioned tone are small and carry the rounding
of the earlier steps, and the edge tones set their limits. The norm and
unitarity errors are set by the root unit, whose single Newton step from a
7-bit seed leaves a relative error of about 1e-4 in 1/sqrt(s). Tones at
reduced scale, tiny tones and singular tones are held to limits on the
reconstruction and unitarity errors only, which *Reference model* gives with
their figures.

Data flow
---------

Tones are handled in quads. Tones are numbered n from 0 within each
channel-buffer bank, and tone n = 4g + p of a bank goes to partition p as
lane p of quad g. A quad that a burst leaves short is padded with zero tones
that carry ``tone_valid`` low. The four partitions run in lockstep, and egress
beat w of a quad carries word w of the four tones. A quad takes 16 beats and
a quad starts every ``TONE_INTERVAL`` cycles, so at full rate the egress
carries a beat in every other cycle at ``LANES`` = 4 (every cycle at 8) and
the ingress two beats every 8 cycles (every 4 at 8). Egress order equals ingress order.

Channel buffer
~~~~~~~~~~~~~~

Word (row) w of tone n of a bank is stored in SRAM (w + n) mod 4 of the bank
at address n. A beat writes two rows into two different SRAMs. Quad g is read
in four cycles (w = 0 to 3), SRAM j at address 4g + ((j - w) mod 4), and the
rotation sends the word of SRAM j to partition (j - w) mod 4. Every read thus
gives word w of each tone of the quad.

A bank that holds at least one tone is closed between two tones when one of
these holds:

- it is full (256 tones),
- its last tone carried ``ingress_last``,
- a beat 0 with ``ingress_start`` and ``ingress_first`` is to be written, so
  that every burst starts in lane 0 of an empty bank (the bank stays closed
  if a framing error then cuts that tone),
- it holds a whole number of quads (n mod 4 = 0) and the other bank has
  drained,
- CONTROL.ingress_enable is 0, the unpacker holds no beat and no tone is
  open at the port, and the other bank has drained.

The fourth rule keeps the partitions busy when a burst leaves a short last
bank. The last rule delivers every tone accepted before ingress was
disabled. Its short last quad is padded like that of a burst end, and it
carries ``egress_last`` only if one of its tones ended the burst. When the
port is enabled again, the next tones of the burst go to lane 0 of the other
bank and continue the burst, so their quad carries no ``egress_first``. While
the port is enabled, a short quad of a burst that has not ended waits for
further tones. A bank has drained when the scheduler has issued the last read of its
last quad, and it is then empty and open for the unpacker. The scheduler reads
closed banks only and the unpacker writes only the open bank, so no SRAM of the
channel buffer is ever read and written in one cycle. While both banks are
closed the unpacker holds its beats and ``ingress_ready`` falls.

Quad scheduler and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler starts a quad when a closed bank holds one, every partition
has a credit, and ``TONE_INTERVAL`` cycles have passed since the last start.
Missing tones of a short quad go out as padding with zero words, exponent 0
and ``tone_valid`` low. Every quad carries a 4-bit quad index, the number of
quads started since reset modulo 16, which the partitions return with every
result word for the alignment check.

Each partition has one credit counter in the scheduler. The counter is 128
after reset, is decremented when a quad starts (padding lanes included) and
is incremented by every ``credit_return`` pulse, which passes one station
register on its way. A partition returns a credit when the last word of a
tone has been read out of its result store. Every admitted tone thus owns a
result slot, and its slot is its admission count mod 128.

The input buffer of a partition holds two tones and cannot overflow, because
the scheduler starts at most one quad every ``TONE_INTERVAL`` cycles and the
engine takes one tone every ``TONE_INTERVAL`` cycles.

Result store
~~~~~~~~~~~~

SRAMs 0 to 3 of the result store hold the R words of every tone and SRAMs 4
to 7 its reflector words. Each SRAM holds one word of each group, the group A
word at address 2*slot and the group B word at address 2*slot + 1, with j
from 0 to 3 in the table.

=======  ======================  ======================
SRAM     Address 2*slot          Address 2*slot + 1
=======  ======================  ======================
j        word j (R, group A)     word j+4 (R, group B)
4+j      word 8+j (reflectors,   word 12+j (reflectors,
         group A)                group B)
=======  ======================  ======================

The engine has one write port for every SRAM, and a port takes at most one
word a cycle.

=============  =====  ====================================================
Signal         Width  Meaning
=============  =====  ====================================================
``wr_valid``   8      bit k: a word for SRAM k in this cycle
``wr_data``    8x128  the word for SRAM k
``wr_high``    8      bit k: address bit 0, high for a group B word
``wr_slot``    8x7    tone slot for SRAM k, address bits 7:1
``tag_valid``  1      one pulse for every tone that the engine starts
``tag_slot``   7      slot of that tone, its admission count mod 128
``tag_data``   7      [6] burst end, [5] burst start, [4] tone valid,
                      [3:0] quad index
=============  =====  ====================================================

Word register j of an engine forms word j of its group's R block and word j
of its reflector block at two different phases of the slot, and writes them
to SRAM j and SRAM 4+j. At ``LANES`` = 4 the one engine writes the group B
words 16 cycles after the group A words. At ``LANES`` = 8 both engines run
the same schedule, so the words of engine B pass one more register and are
written one cycle after those of engine A. The last word of a tone then
reaches the store 116 cycles after the tone starts. Every SRAM thus takes two
words a tone, in consecutive cycles at 8 lanes and 16 cycles apart at 4
lanes.

Reads of the output engine always win the single port of an SRAM. Every
write enters the SRAM's two-word queue and is written in the first following
cycle in which that SRAM is not read. The output engine reads word w from
SRAM (w mod 4) for w < 8 and from SRAM 4 + (w mod 4) for w >= 8, so reads of
one SRAM are at least four cycles apart. A queued word is therefore written
at most one cycle late, and a queue never holds more than two words.
Assertions check that the two groups never write one port in the same cycle,
that reads of one SRAM keep their spacing, that no queue overflows, and that
every write lands in a slot that has been admitted and is not yet
complete. A tone becomes readable when all 16 of its words are in the SRAMs,
and tones complete in slot order.

Output and egress
~~~~~~~~~~~~~~~~~

The partition registers ``out_advance`` at its input. In the next cycle, if a
complete tone is stored, its next word is read, and the output register
captures the word one cycle later. ``out_valid`` rises three cycles after
``out_advance`` at the partition pin. When no complete tone is stored the
advance sends nothing. After word 15 of a tone the slot is freed and
``credit_return`` pulses.

The merge drives ``out_advance`` to each partition from a register of its own,
all four at the same depth, so the partitions see the same latency. An
advance takes a slot of the egress FIFO and the egress register from its
issue until its beat leaves the egress register, or until it is known to have
brought no beat. At full rate that is 7 cycles: the advance register and
the ``out_advance`` register at the merge, the partition's advance register,
the SRAM read and the output register, the station, and the egress register.
The FIFO therefore has 8 entries, which with the egress register give 9 slots
and one to spare, and the merge issues an advance only while a slot is free.
An ``egress_ready`` stall thus loses no beat, and one beat a cycle leaves
while ``egress_ready`` is high. The FIFO is bypassed when it is empty.

The merge checks that the four lanes of every beat agree in ``out_valid``,
quad index and word index, and sets STATUS.lane_mismatch when they differ.

Bus paths and latency
~~~~~~~~~~~~~~~~~~~~~

Every bus path has one station, and all four partitions see the same latency.
The edges are counted in ``clk`` cycles from the first register of the path.

==========================  ==========  ========  ========  ====================  ===================
Path                        Edge 0      Edge 1    Edge 2    Edge 3                Edge 4
==========================  ==========  ========  ========  ====================  ===================
Distribution to P0, P1      SRAM read   read      launch    station (west strip)  partition input
                                        register  register                        register
Distribution to P2, P3      SRAM read   read      launch    station (P0 or P1     partition input
                                        register  register  feedthrough)          register
Results of P2, P3           output      station   egress
                            register    (east     register
                                        strip)    (FIFO
                                                  empty)
Results of P0, P1           output      station   egress
                            register    (P2 or    register
                                        P3 feed-  (FIFO
                                        through)  empty)
==========================  ==========  ========  ========  ====================  ===================

Distribution takes 4 cycles and results take 2 cycles with an empty FIFO,
within the bounds of 4 cycles each. The bus latency test
(``tests/bus_latency``, ``make test-bus-latency``) measures every word on both
paths and fails unless these counts hold for every partition. The control
wires against the data flow (``out_advance`` to P0 and P1, credits from P2
and P3) run in the middle channel with repeaters and, where timing asks, a
station of their own.

Floorplan
---------

The die is a 2:1 rectangle. The partitions form a 2x2 array with P0
north-west and P2 north-east in R0, and P1 south-west and P3 south-east
mirrored in X. East partitions are never mirrored in Y, so that the pin bands
of west and east neighbours stay level. The west strip holds the ingress
unpacker at the west edge, the channel-buffer SRAMs, the exponent store, the
scheduler and the distribution, with the register block at its south end.
The east strip holds the stations of P2 and P3, the egress FIFO and the
egress register. One vertical and one horizontal channel, each at most 12 um
wide, separate the partitions.

The partition core is sized so that its cells, taps and eight SRAMs fill
63 % of it, with the margin outside the core. The plan's first sketch took
70,000 cells at about 0.10 um2 each plus 10 % for scan, and eight SRAMs of
16.72 x 84 um (11,236 um2), which gave a partition core of about 30,000 um2
and a die of about 580 x 290 um. The sizes of the current RTL are derived from
its synthesis by ``flow/floorplan.py`` and given in *Floorplan*.

Each partition edge carries two pin bands. On the west edge band A holds
``in_`` and band B holds ``ft_in``, and on the east edge band A holds
``ft_out`` and band B holds ``out_``. Every connection between a west and an
east partition therefore runs straight across the vertical channel (P0
``ft_out`` to P2 ``in_``, and P0 ``out_`` to P2 ``ft_in``), and P2 ``ft_out``
carries the results of P0 to the east strip. Inside a partition the SRAMs
stand in one row along the outer long edge in four back-to-back pairs, the
update array sits in the middle, the input buffer near the west edge and the
output engine near the east edge.

Partitions route on M1 to M6 and carry their grid on M1, M2, M5 and M6 with
supply pins on M6. The top routes signals up to M7 and carries its mesh on M7,
M8 and M9. The static IR drop of 3 % a rail is shared as 2.0 % for the top
grid and 1.0 % inside a partition, because the drops of the two levels add.

Clocking
--------

``clk`` drives the four partitions, the channel buffer, the scheduler, the
merge and the register block. ``reg_clk`` drives only the register front end.
Every crossing between the two goes through a synchronizer wrapper
(``qrd_sync``), and no multi-bit value crosses except the held address and
data of a register access. The register port works with ``reg_clk`` at
3.333 ns or slower, at any phase to ``clk``. Either clock may stop outside a
reset, and an access then waits until both run.

The clock pin sits on the south edge at the vertical channel. A trunk runs
north in that channel to the center and then east and west along the middle
channel to the four partition clock pins, which are placed at the middle of
each partition's inner long edge, so the four leaf paths are equal. The
branches to the west and east strips leave the trunk at the center to keep
the common path long, and are balanced to the mean internal latency of the
partitions.

The budget is given as derated slow-corner figures that include the driver
of the clock pin.

=======================================  ==================
Budget                                   Limit
=======================================  ==================
Block pin to partition clock pin         200 ps
Partition clock pin to flop or SRAM      375 ps
Insertion delay in all                   575 ps (cap 650 ps)
Skew inside a partition                  50 ps
Skew across the block                    120 ps, of which about
                                         30 ps is held for the
                                         5 % derate on unshared
                                         paths
=======================================  ==================

The layout departs from the trunk. A trunk of placed buffers to the center,
with the tree builder asked for the tree below its end, left the nets behind
the clock gates either without a tree or with trees that it does not balance
against the rest, so the top's tree is built from the clock pin by the tree
builder, which balances the strips against the partitions' internal latency
(run records *First clock trees, routes and sign-off* and *Routed layouts of
both levels*). On the routed layouts at the slow corner, the partitions' pins
are reached in 246 to 251 ps, over the 200 ps share, and their flops in 288 ps
more, within the 375 ps share. Every flop and SRAM is reached within 545 ps,
and the skew across the block is 76 ps.

``scan_shift`` times ``reg_clk`` with ``clk``, so the ``reg_clk`` tree must
reach the register front end when the ``clk`` tree reaches the register block.
A chain of buffers at the ``reg_clk`` root delays that whole tree to the mean
arrival of ``clk`` there (about 540 ps). In functional mode the crossings are
bounded by ``set_max_delay`` and the port budgets count from the mean
arrival, so the delay costs nothing there.

Clock gates sit behind the wrappers ``qrd_clock_gate`` and
``qrd_sram_clock_gate`` with a test enable, and are inferred at every
register bank with an enable. Every clock gate enable includes the reset, so
a gated bank is clocked during reset, except those of the engine's stages,
whose banks have no reset (section Power management).

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register front end) are asynchronous,
active-low pins. Each passes through a two-flop synchronizer (``qrd_sync``,
plain D flops without asynchronous reset, because ASAP7 has no scan flop
with one) into its own domain, and is then distributed through pipeline
flops as a synchronous reset. The partitions receive it through equal
pipeline depths as their synchronous ``rst_n`` input. Both clocks must run
during any reset.

No port output is gated combinationally by a reset pin. On assertion, the
synchronized reset first clears a port-open flop of every handshake port, so
``ingress_ready`` and ``egress_valid`` (or ``reg_ack``) go low from a flop of
their own clock. At least one cycle later the logic behind the port enters
reset. On release, the logic leaves reset first and the port opens at least
one cycle later. No port accepts a transfer while the logic behind it is in
reset.

Sequence
~~~~~~~~

Edges are counted from the first edge of the domain's clock after the pin
changes. A first sample taken inside the synchronizer's setup window can add
one edge to every figure.

==========================================  ==============  ==============
Event                                       ``rst_n``       ``reg_rst_n``
==========================================  ==============  ==============
Synchronized reset asserted                 edge 2          edge 2
Ports closed (flop cleared)                 edge 3          edge 3
Logic reset asserted                        edge 4          edge 4
First edge that clears the logic            edge 5          edge 5
Synchronized reset released                 edge 2          edge 2
Logic reset released                        edge 5          edge 4
Ports open                                  edge 6          edge 5
==========================================  ==============  ==============

Every leaf of the ``clk`` domain holds its reset for at least two cycles. The
partitions add one reset register of their own, so their logic enters and
leaves reset one edge after the top's. The ingress port also stays closed
until the register block has left reset, so no tone is accepted before its
counter runs.

Core reset alone
~~~~~~~~~~~~~~~~

A reset of ``rst_n`` alone clears the whole ``clk`` domain: the unpacker, the
channel buffer state (both banks empty, their contents lost), the scheduler
(every credit counter back to 128), the four partitions, the merge and the
egress FIFO, and the registers (CONTROL, STATUS and the counters to their
reset values). SRAM contents are not cleared and are never read before they
are written. After the reset the unpacker drops beats until one carries
``ingress_start`` and ``ingress_first``, and each of them sets
STATUS.align_drop (1.3, counted in DROPPED_BEATS in release 1.2). The
reset also clears the burst state, so a burst that follows it needs
``ingress_start`` even where the burst before the reset ended with
``ingress_last`` (1.1).

The register front end keeps running. From the third ``clk`` edge of a core
reset the register block takes no new access. An access that it has already
performed is acknowledged, and the register block is reset only once the
handshake of that access has completed. An access that had not been performed
waits in the front end and is performed after the core leaves reset, on the
reset values.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

A reset of ``reg_rst_n`` alone clears only the register front end and its
acknowledge synchronizer. ``reg_ack`` is low during it. Traffic, the
registers and the counters in the ``clk`` domain are not affected, and so
STATUS.align_drop keeps its value (1.3). The held
address, write data and write-enable registers of the crossing have no reset.
They load only when the handshake is idle (request low and synchronized
acknowledge low) and hold until the core has seen the request fall and its
acknowledge has returned low. The front end starts a new request only when
the synchronized acknowledge is low.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must be held long enough for its synchronizer and for every handshake
that it has to clear. A pipeline behind the synchronizer needs no extra
length, because it passes the reset on for as many cycles as it arrives. In
the terms below a crossing through a synchronizer counts three cycles of the
receiving clock (two stages and one edge for a late first sample).
T_clk is 0.833 ns and T_reg is 3.333 ns.

``rst_n`` must last until the register block has been reset, which happens
only after the handshake of an access in progress has drained. The worst case
is an access performed on the edge at which the synchronized reset asserts.

========================================================  =========================
Term                                                      Length
========================================================  =========================
Synchronizer asserts the reset                            3 T_clk
Acknowledge crosses into ``reg_clk``                      3 T_reg
Front end drops its request                               1 T_reg
Request fall crosses into ``clk``                         3 T_clk
Register block drops its acknowledge                      1 T_clk
Drain flag set, while the synchronized reset is still on  1 T_clk
Minimum length of ``rst_n``                               8 T_clk + 4 T_reg = 20 ns
========================================================  =========================

``reg_rst_n`` must last until the register block has dropped any acknowledge
of a request that the reset cut off, so that the front end does not see it
after its own reset. The request falls at the sixth ``reg_clk`` edge after the
pin falls (three for the synchronizer, one each for the two reset stages and
one to clear the flop). The front end's acknowledge synchronizer takes its
first sample no earlier than four ``reg_clk`` cycles after the pin rises.

========================================================  =========================
Term                                                      Length
========================================================  =========================
Front end clears its request                              6 T_reg
Request fall crosses into ``clk``                         3 T_clk
Register block drops its acknowledge                      1 T_clk
Less the release delay of the front end                   -4 T_reg
Minimum length of ``reg_rst_n``                           2 T_reg + 4 T_clk = 10 ns
========================================================  =========================

Both lengths also cover the two cycles of the receiving clock that a
synchronizer needs to catch a pin pulse. When both resets are asserted
together, each must meet its own minimum, and their order is free.

Test mode
---------

``scan_mode`` selects the test mode, in which both reset synchronizers are
bypassed and the reset comes straight from the pin into the distribution
pipeline. ``scan_en`` is the shift enable and the test enable of every clock
gate. In ``scan_shift`` both clocks run on the same 10 ns waveform and are
timed together.

Full scan uses eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``). Each
chain runs through a segment of the top and one segment of every partition,
with lockup latches between segments and at every boundary between ``clk``
and ``reg_clk`` flops. No chain ends on the first stage of a synchronizer.
The chains are stitched after placement. In the RTL, top ``scan_in`` feeds
``u_partition_0``, every partition's ``scan_out`` feeds the next partition's
``scan_in``, ``u_partition_3`` feeds the top ``scan_out``, and every
``scan_out`` is tied low. In the netlist each ``scan_out`` carries the last
bit of its chain, so its value outside shift is unspecified and no test
checks it.

Power management
----------------

Release 1.4 lowers the power of the block on the workload without changing
anything that is seen at the ports. The function, every port, every register
and every cycle count at the ports stay those of the 1.4 base, but for the
bank close once ingress is disabled and drained (section Channel buffer),
which the power measures do not touch. The measures
below follow the run record *Where the power goes*, which ranks them by the
power that each was expected to save. The review of this plan is in
*Charoite-QRD design review*, section Review of the power plan of release
1.4.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each of the 40 SRAM wrappers (``qrd_sram_256x128``) holds a clock gate in
front of the SRAM's clock pin. Its enable is the SRAM's own enable, the OR of
the read and the write request that already drives ``ce_in``, and its test
enable is ``scan_en``. The SRAM is therefore clocked exactly in the cycles in
which it is read or written. The SRAM holds its read data while it is
disabled, and the result store and the channel buffer use read data only in
the cycle after the read, so the gate changes no value that is used.

The SRAM's clock pin is 25 fF, and no repair or tree step resizes a clock
gate, so the gate is the strongest of the kit, ICGx8DC (41 ps at SS with
48 ps of output slew). It sits behind its own wrapper,
``qrd_sram_clock_gate``. Its clock pin sits above the SRAM in the tree, so
its enable has less than a period from the flops that drive it, and its
enable setup is 92 ps at SS. Where that enable misses, the request is
registered one cycle earlier and the SRAM's access timing is kept. The
clock tree is balanced to the gated SRAM clock pins as to any other
register, and the gate takes the place of a tree level above the SRAM, so no
sink's insertion may grow past the budget of section Clocking.

The kit has one SRAM view, which charges the clock pin on every edge whatever
the enable. A memory that stops its own clock when disabled would not draw
that charge, so the saving of this measure is given in two parts: what the
view charges to the SRAM clock pins, and the rest (tree, gate and wiring).
Every power figure of a level that holds SRAMs rests on that typical-only
view and is an estimate.

Gates on the valid of free registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers that load on every edge but carry data only while a valid is high
are put behind clock gates. The valid flops themselves, the channel buffer's
write enables and every flag that one event sets and another clears stay on
the free clock, or have both events in their enable. Every gate's test
enable is ``scan_en``.

==================================  ===========================================
Registers                           Gate enable
==================================  ===========================================
Channel buffer write data, address  the reset or ``beat_valid``
and row select
Distribution sideband               the reset or the scheduler's read valid
Distribution read register          the reset or the sideband valid
Distribution launch register        the reset, the held valid or the launch
                                    valid
West station (P0, P1)               the reset, the launch valid or the station
                                    valid
Merge station (P2, P3)              the reset, the lane's valid or the station
                                    valid
Partition feedthrough               the reset, ``ft_in`` bit 0 or the
                                    station's own valid
Result store write address delay    the reset or the SRAM's queued write
Result store word masks, a slot     the reset, a word of the slot written a
                                    cycle earlier, or the slot full at the
                                    completion pointer
==================================  ===========================================

A register on the data path is enabled by the valid of the word it takes,
which is high on padding words too, and by the valid of the cycle before. It
therefore loads the idle value of the cycle after the last word and holds
it, and since that idle value is steady along the path (zero words, and a
quad index that changes only with a read), the registers carry the same
values in idle cycles as on a free clock, at every port of both levels. The
distribution zeroes padding lanes ahead of its launch register. The channel
buffer's write enables are decoded by bank a cycle early, because the SRAM
gate takes its enable before the registers' clock edge, and each SRAM is
written in the same cycle as before.

The partition's input register stays on the free clock. Its valid comes
from the port, with most of the cycle spent outside the partition, and a
gate above the register needs its enable earlier than that (a first layout
missed setup at SS by 72 ps there).

Engine stages
~~~~~~~~~~~~~

The stage registers of the sums of squares, root, phase, vector and lane
units and the two output registers of the dot tree have neither a valid nor
a reset. Each stage has its own clock gate, enabled only in the cycles in
which it loads an issue of the static schedule. The enable comes from a chain
of flops in each unit, loaded from the unit's phase copy one cycle ahead of
the issue and shifted one stage a cycle, so every enable comes from a flop.
A lane's ``y`` registers open only for update issues, lane 0 takes no issue
of step 2, the dot tree's full sum opens after the dot issues of steps 1 and
2 and its pair sums after the packed dot. The gates follow the phase alone,
also in slots without a task, since a term for the tone in the engine would
add only 4% of the cycles.

A gated stage holds its value in its other cycles. No later stage and no
context field reads it then, because a unit's output is read only in the
cycle in which its issue reaches it, so every word written to the result
store is unchanged. The share of cycles in which each stage holds a used
value, on the workload, was measured before the change and checked by
corrupting each stage in every other cycle (all runs pass) and in eight of
its live cycles (all runs fail).

========================  ==========  ===========
Stage                     Live share  Issues a
                                      group task
========================  ==========  ===========
Sums of squares           23.9 %      4
Root                      71.8 %      12
Phase                     23.9 %      4
Vector                    17.9 %      3
Lane 0, main              47.8 %      8
Lane 0, ``y``             23.9 %      4
Lanes 1 to 3, main        71.8 %      12
Lanes 1 to 3, ``y``       35.9 %      6
Dot tree, full sum        29.9 %      5
Dot tree, pair sums       6.0 %       1
========================  ==========  ===========

The shares count 640 group tasks a partition in the 10,701 cycles of the
workload, in which the engine is busy in 95.7 % of the cycles. Operand
isolation in the lanes was not added, because the registers ahead of the
multipliers are now gated and hold still in the cycles without an issue, and
AND gates would lengthen the partition's worst path.

Vt recovery
~~~~~~~~~~~

After routing, a scripted stage swaps cells from L to R and from SL to L where
their setup slack at SS exceeds a threshold, times both corners again on the
same parasitics and puts back the swaps on any path that then misses setup or
hold. The swap keeps each cell's footprint and pins, so no wire changes. No
cell on a clock path (tree buffers and inverters, clock gates) and no SRAM,
spare or tie cell is swapped. The threshold and its reason are given in
*Layout flow*, section Vt recovery.

Clock tree and hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The fan-out and the number of levels of the clock trees, and the order of
each run of scan flops between two lockups by the leaves of the tree, are
judged at the clock tree stage and kept only where they save power without
spending skew, slew or setup. The chains keep the structure of section Test
mode.

Resets and test
~~~~~~~~~~~~~~~

Every clock gate of a bank with a reset, or on a path to a port, has the
reset in its enable, as section Clocking says, so such a bank is clocked on
every edge of a reset and loads the same values as it did on a free clock.
The engine's stage gates follow the phase alone. Their banks have no reset,
and no stage value reaches a result word or a control signal unless the
schedule loaded it after the reset. In ``scan_shift`` ``scan_en`` opens every
gate, the SRAM gates included, so every scan flop shifts on every edge.

Verification
------------

The top-level testbench ``charoite_qrd_tb`` (``tb/charoite_qrd_tb.sv``)
drives every port of ``charoite_qrd`` and checks every egress beat to the bit
against the result words of ``tests/cases/tones.hex``. A reference unpacker
and quad builder in the testbench predict the quads with their lane valids and
burst flags, TONES_IN, TONES_OUT, DROPPED_BEATS and the STATUS flags, and
every run ends with these registers read back against the prediction. The handshake rules
of both streams and of the register port, the port closure around every reset
and the idle latency after every reset are checked throughout. A run is
chosen by a plusarg, ``make bench`` runs all twelve in the simulator and in
Verilator, and a run passes when its last line is ``BENCH PASS``.

Workload
~~~~~~~~

The workload run (``+test=workload``) is the steady load of the block. It
gives the throughput figure ``cycles_per_tone``, and sign-off takes its
activity for the power analysis.

=============  ===============================================================
Item           Workload
=============  ===============================================================
Tones          1,280, sent as a burst of 768 and a burst of 512, each opened
               by ``ingress_start`` and closed by ``ingress_last``
Matrices       The 512 tones of ``tests/cases/tones.hex`` in file order,
               wrapping at the end, from a first tone drawn with the seed
               (tone 187 at seed 1 in the simulator and tone 89 in
               Verilator), so the set is sent two and a half times
Ingress        A beat offered in every cycle from the first beat to the last,
               with no gap, and held while ``ingress_ready`` is low
Egress         ``egress_ready`` high in every cycle
Registers      TONES_IN and TONES_OUT read in turn, one access after the
               other, until the block has drained, each value checked against
               the testbench's counts at the request and at the acknowledge.
               STATUS and the three counters are read once at the end.
=============  ===============================================================

The window of the run starts at the edge that takes the first ingress beat
and ends at the edge that transfers the last egress beat. A cycle of the
window is at full throughput when it lies between the ends of two consecutive
quads at egress that end exactly ``TONE_INTERVAL`` cycles apart, which is the
rate of the throughput target. The figures below are from the simulator run
of ``+test=workload`` on the release 1.4 RTL with seed 1.

==========================================  =================================
Figure                                      Value
==========================================  =================================
Window                                      10,414 cycles (``clk`` edges 34
                                            to 10,447 of the run)
Ingress beats taken                         2,560, the last at edge 6,672
Egress beats                                5,120 (320 quads with four real
                                            tones each), in 49.16 % of the
                                            window's cycles against 50 % at
                                            full throughput
Cycles at full throughput                   98.02 % of the window (319 quad
                                            intervals of 32 cycles)
Cycles a tone from quad 16 on               8.000
Counter reads during traffic                438
==========================================  =================================

The remaining 206 cycles of the window are the idle latency of 190 cycles
and the 16 beats of the first quad. The ingress offers a beat in every cycle
but the block takes two beats in 8 cycles once its channel buffer is full, so
the last ingress beat is taken at edge 6,672, well before the last egress
beat.

Runs
~~~~

======================  ========================================================
Run                     Purpose
======================  ========================================================
``+test=workload``      Steady load and throughput, described above
``+test=stalls``        ``egress_ready`` stalls of 1 to 17 cycles, three of each
                        length, then random ``egress_ready`` at 50, 20, 85 and
                        95 %, over a burst of 300 tones
``+test=bursts_long``   Three back-to-back bursts of 1,596 tones, failing above
                        ``TONE_INTERVAL`` / 4 cycles a tone
``+test=bursts_short``  Six back-to-back bursts of 260 tones with the same
                        bound, bursts of 1 to 9 tones with and without ingress
                        gaps, and 100 short bursts over every result slot
``+test=reset_core``    Core resets at 48 offsets in mid-burst with a register
                        access in flight, then both resets at 48 offsets, at
                        the minimum lengths
``+test=reset_reg``     Register resets at 40 offsets that cut a write, with
                        the next access raised in the first cycle after the
                        port reopens
``+test=reset_full``    Core, register and combined resets with the egress
                        FIFO full, the last three rounds and a register reset
                        sweep in test mode
``+test=reset_busy``    Core resets in steady traffic at every cycle of a tone
                        interval, each followed by a burst at its own gap
``+test=stall_long``    ``egress_ready`` low until every result slot and both
                        banks are full, the ingress stop checked against its
                        bounds, then a core reset with every slot full
``+test=registers``     Reset values, read-only and unused addresses, ignored
                        address bits, CONTROL.ingress_enable and the framing
                        flags with their clears
``+test=after_last``    Bursts after ``ingress_last`` without
                        ``ingress_start``, and framing errors,
                        CONTROL.ingress_enable and core resets around the end
                        of a burst
``+test=align_drop``    STATUS.align_drop and DROPPED_BEATS against drops
                        before and after alignment and across resets, and the
                        edges at which register accesses are performed
======================  ========================================================

The align_drop run sweeps a drop before alignment across a read of STATUS
and across a write of 1 to STATUS.align_drop, at every ``clk`` edge from
R - 1 to R + 8, where R is the first ``clk`` edge after the ``reg_clk`` edge
that takes the request. The reads give the edge of a read. The edge of a
write is taken from writes to CONTROL with the same request timing, whose
effect on ``ingress_ready`` *Charoite-QRD interface* gives to the edge, and
both must match the access rule of that document (section Register port).
The flag alone cannot tell a write on edge t whose set wins from a write on
edge t - 1 whose clear wins, so for a write to STATUS the run relies on that
rule holding at every address.
