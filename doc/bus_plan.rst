Bus plan
========

Every bus between the top and the partitions runs from register to register,
one hop a cycle of ``clk``, with one station on each data path. The west partitions
P0 and P1 take their distribution from stations in the west strip, and the
east partitions P2 and P3 send their results to stations in the east strip. A
path to or from an east partition uses the feedthrough register of its west
neighbour as its station instead, so P0 carries the distribution of P2 and P2
carries the results of P0, and P1 and P3 do the same for each other. Where two
partitions face each other, a bus crosses the vertical channel straight
between pin bands at the same height. The control wires that run against the
data, ``out_advance`` and ``credit_return``, follow the horizontal channel.

The figures below were read from the routed layouts of commit 033cd16 by
``scripts/bus_plan.py`` (``make bus-plan``), which writes one row per hop,
partition and bit group to ``build/busplan/bus_plan.csv``. The flow scripts
of that build already held the shift-mode hold margin that commit 204090d
added. Positions are cell centres in um in the frame of the die, and the
repeater and wire figures are per bit over the 128 data bits of a bus unless
a row says otherwise.

Stations
--------

=================  ==================================  ====================  ==============  ==============
Path               Station register                    Region                x (um)          y (um)
=================  ==================================  ====================  ==============  ==============
Distribution P0    ``u_distribution.in_data``,         west strip            58.9 to 67.6    261.8 to 293.1
                   ``in_tag``, ``in_valid``
Distribution P1    the same                            west strip            64.7 to 85.3    56.3 to 229.6
Distribution P2    ``u_feedthrough.ft_out`` of P0      P0 feedthrough        315.5 to 334.0  212.3 to 306.3
Distribution P3    ``u_feedthrough.ft_out`` of P1      P1 feedthrough        315.5 to 334.0  3.7 to 97.6
Results P0         ``u_feedthrough.ft_out`` of P2      P2 feedthrough        577.8 to 596.2  212.3 to 306.3
Results P1         ``u_feedthrough.ft_out`` of P3      P3 feedthrough        577.8 to 596.2  3.7 to 97.6
Results P2         ``u_result_merge.station_data``,    east strip            603.5 to 612.4  161.3 to 252.6
                   ``station_tag``, ``station_valid``
Results P3         the same                            east strip            603.5 to 614.7  59.8 to 148.6
``out_advance``    ``u_result_merge.out_advance``      horizontal channel    212.1, 212.8,   157.3, 154.8,
                   (P0 to P3)                                                475.8, 475.6    158.4, 152.7
``credit_return``  none, the partition's credit        west strip            57.5 to 65.3    229.6 to 252.9
                   register drives the scheduler's
                   ``credit_seen`` directly
=================  ==================================  ====================  ==============  ==============

Inside a partition the feedthrough register stands against the east edge
(x 228.2 to 246.7 um and y 52.2 to 146.2 um in the partition's own frame),
beside band A of ``ft_out``. The long run across the partition therefore lies
between ``ft_in`` and the register, ahead of the station. The input register
stands at the west edge and the output register at the east edge, as the port
budgets assume. The egress register (``u_result_merge.egress_entry``) fills
the east strip from x 608.4 to 617.1 um.

Pin bands
---------

All bus pins are on M6 and the control pins on M5. P1 and P3 are mirrored in
X, so their inner edge faces the horizontal channel from below.

=================  =============  =======================  =======================
Pins               Edge, band     Position in P0, P2 (um)  Position in P1, P3 (um)
=================  =============  =======================  =======================
``in_``            west, A        y 268.7 to 301.7         y 8.2 to 41.2
``ft_in``          west, B        y 230.9 to 263.9         y 46.0 to 79.0
``ft_out``         east, A        y 268.7 to 301.7         y 8.2 to 41.2
``out_``           east, B        y 231.5 to 263.9         y 46.0 to 78.4
``out_advance``    inner          x 211.8 and 474.0        x 211.8 and 474.0
``credit_return``  inner          x 214.3 and 476.5        x 214.3 and 476.5
=================  =============  =======================  =======================

Each bit that crosses the vertical channel (P0 ``ft_out`` to P2 ``in_``, P0
``out_`` to P2 ``ft_in``, and the same between P1 and P3) has 10.15 to
10.28 um of wire, the width of the channel, and no repeater. Only 20 to 24
bits of each bus stay on M6 all the way, and the others drop to M4 for part
of the channel, which carries 43% of the crossing wire against 56% on M6.
The cause was not looked into.

Distribution
------------

The edge is the cycle at which the hop's receiving register loads, counted as
in *Specification*, section *Bus paths and latency*. Repeaters are the buffers
and inverters on a bit's path, and the inside column gives those of them that
lie within the partitions. Layers give the two largest shares of the bus's
routed length.

=========  ==========================  ====  =========  ======  ==============  ==============
Partition  Hop                         Edge  Repeaters  Inside  Layers          Wire (um)
=========  ==========================  ====  =========  ======  ==============  ==============
P0         launch register to station  3     1 to 2     0       M3 61%, M5 21%  1.8 to 36.7
P0         station to input register   4     3 to 8     2 to 6  M5 41%, M6 35%  28.5 to 163.0
P1         launch register to station  3     1 to 3     0       M5 38%, M7 26%  2.3 to 118.8
P1         station to input register   4     4 to 10    2 to 6  M5 46%, M7 26%  77.6 to 310.8
P2         launch register to station  3     4 to 8     2 to 7  M6 71%, M5 12%  262.8 to 346.6
P2         station to input register   4     4 to 9     4 to 9  M5 47%, M4 17%  39.2 to 178.4
P3         launch register to station  3     4 to 9     2 to 7  M6 50%, M5 22%  346.2 to 464.4
P3         station to input register   4     4 to 9     4 to 9  M5 47%, M4 18%  39.1 to 178.3
=========  ==========================  ====  =========  ======  ==============  ==============

No logic gate lies on a distribution data bit. The stations of P1 are spread
over 170 um of the west strip, while its ``in_`` band is 33 um high at the
south end, which gives P1 the longest station hop and the most M7.

Results
-------

=========  ==========================  ====  =========  =======  ==============  ==============
Partition  Hop                         Edge  Repeaters  Inside   Layers          Wire (um)
=========  ==========================  ====  =========  =======  ==============  ==============
P0         output register to station  1     4 to 10    4 to 10  M6 63%, M5 18%  273.0 to 380.6
P0         station to egress register  2     3 to 10    2 to 3   M5 37%, M3 24%  33.7 to 175.4
P1         output register to station  1     4 to 10    4 to 10  M6 63%, M5 18%  273.0 to 380.5
P1         station to egress register  2     4 to 9     2 to 3   M5 37%, M3 24%  34.0 to 129.3
P2         output register to station  1     5 to 10    2 to 3   M5 54%, M3 17%  31.6 to 153.7
P2         station to egress register  2     1 to 6     0        M4 44%, M3 32%  9.4 to 33.5
P3         output register to station  1     5 to 10    2 to 3   M5 53%, M3 14%  39.0 to 152.9
P3         station to egress register  2     1 to 6     0        M4 39%, M3 27%  9.3 to 134.9
=========  ==========================  ====  =========  =======  ==============  ==============

The hop into the egress register passes one gate, the bypass multiplexer of
the egress FIFO (``OAI22xp33``), so the edge count holds when the FIFO is
empty.

Sideband
--------

The valid and tag bits (15 a distribution bus, 12 a result bus) take the same
hops. Where the receiving register has a reset, the valid bit passes one more
gate, its reset term. The sideband wires are longer than those of the data in
two places.

* ``input_tag`` and ``input_valid`` stand at the middle of the partition's
  outer edge (x 116.0 to 121.0 um in the partition's frame), so a distribution
  sideband bit of P0 runs 175.5 to 197.6 um from its station and one of P1 up
  to 373.4 um.
* The lane check register ``u_result_merge.lane_mismatch`` stands in the
  horizontal channel at x 229.7 um, on the way to the register block that
  reads it. The quad index bits of a result tag have no other load, so they
  run back along the channel from their station through up to 5 gates, on up
  to 614.7 um of wire for P0.

The burst_start bit of lanes 1 to 3 (P3 ``ft_out[138]``, and ``out_tag[9]``
of P2 and P3) has no load, because the merge reads it from lane 0 only.

Control
-------

``out_advance`` leaves the advance register in the east strip (x 608.9 um,
y 160.0 um) and runs west along the horizontal channel on M4 to one station a
partition, placed in the channel at that partition's pin. The station then
drives the pin and the partition's advance register. The credits run from the credit
register of each partition along the same channel to the scheduler in the
west strip, in one hop.

=================  =========  ============================  ====  =========  ======  ==============  =========
Wire               Partition  Hop                           Edge  Repeaters  Inside  Layers          Wire (um)
=================  =========  ============================  ====  =========  ======  ==============  =========
``out_advance``    P0, P1     advance register to station   1     4          0       M4 97%          406.9
``out_advance``    P0         station to advance register   2     3          2       M5 53%, M6 40%  127.8
``out_advance``    P1         station to advance register   2     3          2       M5 39%, M6 28%  182.0
``out_advance``    P2, P3     advance register to station   1     2          0       M4 94%          202.6
``out_advance``    P2         station to advance register   2     4          2       M6 65%, M5 30%  228.0
``out_advance``    P3         station to advance register   2     3          2       M5 48%, M6 36%  141.5
``credit_return``  P0         credit register to scheduler  1     3          2       M4 37%, M5 26%  393.0
``credit_return``  P1         credit register to scheduler  1     3          2       M6 40%, M5 36%  397.3
``credit_return``  P2         credit register to scheduler  1     7          2       M4 64%, M5 14%  653.3
``credit_return``  P3         credit register to scheduler  1     6          2       M4 30%, M6 25%  665.7
=================  =========  ============================  ====  =========  ======  ==============  =========

The stations of P0 and P1, and those of P2 and P3, share one buffered net from
the advance register, so their first hop has one figure. Each control hop
passes one gate, the reset term of the register that takes it. The credits of
P2 and P3 cover 382 um of the horizontal channel.

Cycle counts
------------

Distribution takes 4 cycles and results take 2 cycles with an empty egress
FIFO. ``make test-bus-latency`` measured these counts on the RTL for every
word, 64 distribution words and 256 result words a partition, and found them
equal in all four partitions. The routed netlists were not simulated for
them.

Measurement
-----------

The script reads the routed DEFs of both levels, the cell LEFs of the
platform and the partition's abstract. It follows each bit from the register
that launches it to the register that takes it, counting buffers and
inverters as repeaters and other gates apart. The partition's part of a hop
is read once from the partition DEF and holds for all four copies. A bit's
wire length adds the routed length of every net on its path, each net whole,
so branches to scan inputs and to the FIFO entries are included, while vias
and patches are not. Only the top's wires are split by region.

Not measured here are the delays and slacks of these paths (the routed
timing reports cover them), coupling, the hops inside the west strip from the
channel buffer read to the launch register, the path through a filled FIFO,
and the three constant bits (140 to 142) of a result bundle.

The script fails on a missing input, a net missing from a DEF or not routed,
a path that does not reach its planned register, an unloaded bit other than
the burst_start bits named under *Sideband*, and a strip or channel register
outside its region.
``make bus-plan-bad`` cuts the net between the west-strip station and P0
``in_data[5]`` out of a copy of the top, and also names a partition DEF that
does not exist. Both runs failed, with ``no net on u_partition_0 in_data[5]``
and ``missing.def does not exist``. A copy with that net left unrouted, and
one with ``station_valid`` of P2 moved into the vertical channel, failed as
well.
