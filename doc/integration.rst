Integration notes
=================

The rotor engine is delivered as one hard block, ``rotor_engine``, that
contains four copies of the hardened partition ``bar_group``, six kit SRAMs
and the ``gate_capture`` macro. The chip carries two engines, one per
emulated machine. Each is placed as a whole and needs nothing from the other.

Pins and sides
--------------

==========================================  ======  ========================================
pins                                        side    notes
==========================================  ======  ========================================
``host_*``, ``host_clk``, ``host_rst_n``    north   over the spine, met3 or met2
``dac_valid``, ``dac_data``                 east    beside the south band
``clk``, ``rst_n``, ``scan_*``              south   east of the table SRAMs
``gate_in``                                 south   between ``gate_capture`` and its halo
                                                    edge, straight to the macro
``VDDA``, ``VSSA``                          south   met4, under ``gate_capture``
``VDD``, ``VSS``                            top     met5 straps
==========================================  ======  ========================================

``VDDA`` and ``VSSA`` feed only the macro's analog supply. You must bring them
from their own pads and never join them to the core grid. ``VDD`` and ``VSS``
are joined from the chip's grid on met5. The block uses met1 to met5 for
signals, so nothing of the chip may route over it.

The six gate signals go from the pads to the macro with no logic in between.
They have no timing arc, because the macro samples them asynchronously.

Clocks and resets
-----------------

Drive ``clk`` at 75 MHz and ``host_clk`` at 62.5 MHz from independent sources.
In scan shift both run at 25 MHz. Hold each reset low for at least eight
cycles of the slower clock (128 ns in functional mode, 320 ns in shift mode).
After a main reset, wait at least 1,024 ``clk`` cycles before the first
packet, because the parser discards words until the link has been quiet that
long. The interface document gives the packet format and the start-up
sequence of tables, factors, parameters and RUN.

Port timing
-----------

====================  ==========================================================
ports                 budget outside the block
====================  ==========================================================
``host_*``            7.2 ns of input and output delay on ``host_clk``
``dac_*``             6.0 ns of output delay on ``clk``
``scan_*``            16 ns of input and output delay in shift mode, 1 ns in
                      functional mode, where they carry nothing
====================  ==========================================================

Delays count from the mean clock arrival at the block's port registers, with a
``sky130_fd_sc_hd__buf_4`` driving each input and 10 fF on each output.

Test
----

``scan_mode`` high bypasses both reset synchronizers, so the reset ports drive
the flops directly, and ``scan_en`` high shifts every chain and opens every
clock gate. Chains 0 to 7 run through the partitions (two each, bits 2q and
2q+1 for ``u_bar_group``\ q), chains 8 to 10 through the top's ``clk`` flops and
chain 11 through its ``host_clk`` flops. Each chain stays in one clock domain.

Views
-----

The hand-off views are built by make from a clean checkout into
``build/handoff/``: ``make bar_group-handoff`` gives the routed partition's
GDS, abstract LEF, Liberty at the slow, typical and fast corners (each written
in a session of its own), netlist, SPEF and SDC, and ``make
rotor_engine-handoff`` gives the same for the whole block. The partition's
views exist. The block's have not been written yet, although the top is now
routed (die 2,402.12 x 3,046.40 um). The
chain lengths are 3,023 and 3,022 flops in each partition and 1,562, 1,561,
1,561 and 299 flops on chains 8 to 11. The README lists what is closed and
what is open.
