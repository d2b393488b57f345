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
same driver and the specification's loads. ``scan_out`` has 100 ps outside in
functional mode, for the lockup latch at the end of each chain, and 3000 ps in
``scan_shift``, as ``scan_in`` has in shift.
``rst_n`` and ``reg_rst_n`` have
no port delay. Each feeds only its synchronizer, and its wire is bounded by
one period of its domain. Paths between ``clk`` and ``reg_clk`` belong to the
register handshake and are bounded to one ``clk`` period.
