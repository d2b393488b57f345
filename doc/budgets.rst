Partition port budgets
======================

Every signal port of ``qrd_partition`` is registered on the inside, and every
net that meets it at the top runs to a register one cycle away: a station, a
feedthrough register of a neighbouring partition, or a register of the top's
scheduler and merge. Each such path therefore has one period of ``clk``
(833 ps) less the 25 ps setup uncertainty, 808 ps in all, and the budget splits
it between the partition and what lies outside it.

The budgets are port delays against the mean clock arrival at the partition's
registers (``at_mean_arrival clk``), so they hold however deep the partition's
own tree is. The same figures stand in the constraints of both modes
(``constraints/qrd_partition.func.sdc`` and
``constraints/qrd_partition.scan_shift.sdc``) and in the port entries of
``signoff/qrd_partition.toml``, against which sign-off checks the constraints.

Functional mode
---------------

========================================  =====  ===========  ==========  ===========
Ports                                     Dir    Outside max  Inside max  Outside min
========================================  =====  ===========  ==========  ===========
``in_valid``, ``in_data``, ``in_tag``     in     583 ps       225 ps      0 ps
``ft_in``                                 in     417 ps       391 ps      0 ps
``ft_out``                                out    417 ps       391 ps      0 ps
``out_valid``, ``out_data``, ``out_tag``  out    583 ps       225 ps      0 ps
``out_advance``                           in     583 ps       225 ps      0 ps
``credit_return``                         out    417 ps       391 ps      0 ps
``rst_n``                                 in     417 ps       391 ps      0 ps
``scan_out``                              out    100 ps       708 ps      0 ps
========================================  =====  ===========  ==========  ===========

The inside figure is 833 ps less the outside figure and the uncertainty.

Derivation
----------

The input register behind ``in_``, the output register in front of ``out_``
and the register that takes ``out_advance`` all stand at the partition edge
that carries their pins. Inside, such a path is a clock-to-output or a setup
behind a short wire, so it is given 225 ps and the outside gets 583 ps. That
outside share carries the long wires of the top: the west-strip station to P0
and P1, and the ``out_advance`` broadcast from the east strip across a whole
partition to P0 and P1.

The feedthrough enters at the west edge and leaves at the east edge, about
260 um further. Whichever side of the register the long run falls on, one of
``ft_in`` and ``ft_out`` carries it inside, so both take half the period
(417 ps outside, 391 ps inside). ``credit_return`` and ``rst_n`` also take half,
because the credit register sits with the output engine at the east edge while
the scheduler is in the west strip, and ``rst_n`` fans out to the whole
partition inside.

Where two partitions meet across the vertical channel (P0 ``ft_out`` to P2
``in_``, and P0 ``out_`` to P2 ``ft_in``), the real path is the inside of the
sender, the channel wire and the inside of the receiver. It fits the cycle
when the sender's output budget and the receiver's input budget add up to at
least the period plus the channel's delay. Both pairings give
417 + 583 = 1000 ps against 833 ps, which leaves 167 ps for the channel wire
and for the skew between the two partitions' mean arrivals.

Every minimum is 0 ps. The driver outside is taken to add no delay, so each
partition meets hold at its ports on its own, and a top that gives more delay
only adds margin.

The inputs are driven by ``BUFx4f_ASAP7_75t_L``, the driver of the top's
ports, and every output carries 4 fF for the channel wire and the input of the
receiving register.

Closed layouts
--------------

The partition's timing views of the final layouts of commit a04528a
(``build/layout/qrd_partition/qrd_partition_CORNER.lib``), the same views as
at commit bd82db3 since the partition's layout did not change, were read
against these budgets. The inside figure of an input is its setup arc plus the
mean clock arrival at the partition's registers, and that of an output is its
clock-to-output arc less that mean. The arcs are taken at 20 ps of clock and
data slew and 4 fF of load, the worst bit of each group. The mean arrival,
midway between early and late and counted from the partition's first clock
buffer, is 261.4 to 263.6 ps at SS, 195.0 to 196.0 ps at TT and 157.5 to
158.1 ps at FF in the flat clock tables of ``make clock-report`` on the same
layouts. The larger figures belong to the west copies P0 and P1, whose first
clock buffer sees 38 ps of slew at SS against 28 to 29 ps in the east. Each
figure of the table is that of the worst copy, with the largest mean for an
input and the smallest for an output. The uncertainty is left out of the arcs
and stays in the budgets.

========================================  ======  =====  =====  =====  ===========
Ports                                     Budget  SS     TT     FF     Hold margin
                                                                       at FF
========================================  ======  =====  =====  =====  ===========
``in_valid``, ``in_data``, ``in_tag``     225     172.6  116.6  88.5   7.0
``ft_in``                                 391     278.6  200.9  157.0  34.8
``out_advance``                           225     152.3  108.0  84.6   32.2
``rst_n``                                 391     273.5  196.9  154.0  49.7
``ft_out``                                391     202.4  139.3  103.6  47.8
``out_valid``, ``out_data``, ``out_tag``  225     173.3  119.6  88.3   42.3
``credit_return``                         391     189.8  131.8  99.6   80.8
========================================  ======  =====  =====  =====  ===========

Figures are in ps. Every port group is inside its budget at every corner, and
the closest is the result output at SS, 51.7 ps under its budget. The hold
margin is the mean arrival less the hold arc and the 8 ps uncertainty for an
input, and the early clock-to-output less the mean arrival and the uncertainty
for an output, with 0 ps outside, each in the copy where it is smallest. The
``in_`` margin is the smallest because the input register stands a short wire
from its pin. At the top that path always has a station and its wire in front,
so the 0 ps minimum is not reached. ``scan_out`` leaves its latch 520.5 ps
after the rising edge at SS against 708 ps.

The 4 fF output load is below the top's wire on some outputs of the final
top, as the top's own extraction gives it. The result outputs of P2 and P3
run into the east strip with 4.8 fF of wire at the median and up to 12.5 fF,
the feedthrough outputs of P2 and P3 that carry the results of P0 and P1 have
up to 15.8 fF, and ``credit_return`` has 6.1 to 8.6 fF. With that wire and
1 fF of receiving pin, and each copy's own mean arrival, the worst
clock-to-output at SS grows to 188.5 ps inside for ``out_`` (against 225 ps),
203.7 ps for ``ft_out`` and 205.9 ps for ``credit_return`` (against 391 ps),
so the budgets still hold. The flat timing of the same layouts, which carries
the real loads, times every path that crosses a partition pin with at least
66.0 ps of setup slack at SS and 30.2 ps of hold slack at FF (run record
*Flat timing of the closed layouts*), and the four partitions' mean arrivals
at their registers lie within 7.8 ps of each other, far inside the 167 ps
left for the channel wire and that skew.

Test ports
----------

``scan_en`` is held at 0 in functional mode and at 1 in ``scan_shift``.
``scan_in`` reaches only scan-in pins of the first flops of the chains, so it
is held at 0 in functional mode, where those pins are not selected.
Each chain ends on a lockup latch that opens on the falling edge of ``clk``
and drives ``scan_out``. In functional mode the port carries no data. The
latch passes its data from the falling edge, so half the period is gone before
the data leaves it, and the outside gets a short budget of 100 ps.

In ``scan_shift`` the clock is 10 ns. The chain ports take 3000 ps outside,
and every functional port keeps its functional figures in picoseconds, which
the longer period makes easy.

==================  =====  ===========  ==========  ===========
Ports               Dir    Outside max  Inside max  Outside min
==================  =====  ===========  ==========  ===========
``scan_in``         in     3000 ps      6975 ps     0 ps
``scan_out``        out    3000 ps      6975 ps     0 ps
==================  =====  ===========  ==========  ===========

Top ports
---------

The top's port budgets are those of the specification's limits (ingress
300 ps, egress 420 ps, register port 1600 ps against ``reg_clk``), with the
same driver and the specification's loads. At the top each chain ends on a
lockup latch beside the ``scan_out`` pins, on the clock of the chain's last
``reg_clk`` flop. ``scan_out`` has 100 ps outside against ``clk`` in
functional mode, but neither setup nor hold is checked there, because the
port carries no functional data and timing exceptions cut both checks. In
``scan_shift`` it has 3000 ps, as ``scan_in`` has.
``rst_n`` and ``reg_rst_n`` have
no port delay. Each feeds only its synchronizer, and its wire is bounded by
one period of its domain. Paths between ``clk`` and ``reg_clk`` belong to the
register handshake and are bounded to one ``clk`` period.
