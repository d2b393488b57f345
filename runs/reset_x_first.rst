Power-on reset from x
=====================

``make test-reset-x`` starts the whole block with every register and SRAM
word unknown, in the simulator's four-state mode. Both reset pins are low from
power-on and are released after the specification's minimum lengths
(``rst_n`` 20 ns, ``reg_rst_n`` 10 ns), with both clocks running. From each
release on, the bench checks at every edge and mid-cycle of the port's own
clock that ``ingress_ready``, ``egress_valid``, ``egress_lane_valid``,
``egress_first``, ``egress_last`` and ``reg_ack`` are 0 or 1, and that
``egress_data`` and ``reg_rdata`` hold no x or z while their valid or
acknowledge is high. It then sends a burst of five tones (one full quad and one
padded quad), reads ID during the burst and TONES_IN after it, and requires
32 egress beats with one ``egress_first`` on beat 0 and one ``egress_last`` on
beat 31. A run also fails if no control output is unknown at power-on, since it
would then not have started from x.

Each run places the first rising edges of ``clk`` and ``reg_clk`` at a chosen
phase, so that the releases fall at different points of both clock grids.
The RTL runs four phase pairs and the synthesized netlists the first two. The
netlists run with the platform's RVT cell models renamed to the LVT and SLVT
cells (``tests/reset_x/kit_cells.py``), without specify blocks.

Results
-------

The netlists are those of commit f5d164a (RTL of commit 61e2a18), synthesized
into a separate folder. The partition netlist is byte for byte the one in the
flow's synthesis folder.

==========================  ========================  ===============  =========
Run                         First edges (clk, reg)    Result           Time
==========================  ========================  ===============  =========
RTL                         416, 1666 ps              pass             0.5 s
RTL                         600, 3300 ps              pass             0.5 s
RTL                         0, 2800 ps                pass             0.5 s
RTL                         800, 700 ps               pass             0.5 s
Synthesized netlists        416, 1666 ps              pass             2 s
Synthesized netlists        600, 3300 ps              pass             2 s
==========================  ========================  ===============  =========

In every run the ingress port opened 7 ``clk`` cycles after the ``rst_n``
release, and all 32 beats and both acknowledges arrived. The same six runs
passed again on the RTL of commit f57dfc5, whose egress FIFO gates its entries
differently, with the top synthesized from it. No control output was
unknown after reset, so review row R11 holds for these runs.

Margins
-------

Sweeps of the reset lengths by hand over the RTL, 30 phase pairs for
``rst_n`` and 18 for ``reg_rst_n``, found the margin below the minimum
lengths.

==================  ======================================  ==============================
Pin                 Shortest length that passed everywhere  Shortest failure seen
==================  ======================================  ==============================
``rst_n``           19 ns                                   18 ns (``ingress_ready`` x)
``reg_rst_n``       10 ns                                   9 ns (``reg_ack`` x)
==================  ======================================  ==============================

Starting from x, ``rst_n`` needs nearly its whole minimum, because the
register block is reset only after the register handshake has drained, and
that handshake is unknown until ``reg_rst_n`` has cleared the front end and the
cleared request has crossed back. ``reg_ack`` comes from a flop that clears at
the third ``reg_clk`` edge, so ``reg_rst_n`` fails at 9 ns when that edge falls
in the last third of a period.

Seen to fail
------------

================================================================  =============================================
Bad input                                                         Outcome
================================================================  =============================================
``RESET_X_CORE_NS=16``                                            RTL fails at 3 of 4 phase pairs, netlists at 2
                                                                  of 2 (``ingress_ready`` x from 20.8 ns)
Copy of ``qrd_result_merge.sv`` without the reset of              RTL fails at 4 of 4 (``egress_valid`` x from
``egress_full``                                                   about 25.0 ns)
Copy of ``qrd_result_merge.sv`` whose egress clock gate lacks     passes
its ``!rst_n`` enable term
================================================================  =============================================

The last copy passes because the gate's other enable term, ``load``, is high
throughout reset while the egress register is empty, so the register is
cleared anyway. The copies were made under ``build/reset_x/`` from an export
of the committed RTL and passed in through ``RESET_X_RTL``. The copy without the ``egress_full`` reset ended as
follows, each failing run with ``egress_valid is x`` as its first message::

    rtl 416:1666: FAIL (build/reset_x/rtl/416_1666.log)
    rtl 600:3300: FAIL (build/reset_x/rtl/600_3300.log)
    rtl 0:2800: FAIL (build/reset_x/rtl/0_2800.log)
    rtl 800:700: FAIL (build/reset_x/rtl/800_700.log)

Not checked
-----------

The routed netlists were not run, since their filler and tap cells have no
model in these files. Power-on with the pins high first (the block clocking
from x before any reset) was tried once and trips the write queue and result
store assertions until the reset arrives, which is outside the specified use.
Both resets were released in one order only (``reg_rst_n`` first), and a reset
in the middle of traffic is left to the main testbench.
