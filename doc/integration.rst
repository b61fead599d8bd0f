Integration notes
=================

The rotor engine is delivered as one hard block, ``rotor_engine``, that
contains four copies of the hardened partition ``bar_group``, six kit SRAMs
and the ``gate_capture`` macro. The chip carries two engines, one per
emulated machine. Each is placed as a whole and needs nothing from the other.
The die is 2,402.12 x 3,046.40 um, with the gate and analog supply pins at
the southwest corner, which must face the gate pads.

Pins
----

Every signal pin lies on met2 (north and south edges) or met3 (east edge),
with buses in bit order, bit 0 at the lower coordinate. The table gives each
group's span along its edge, from the west or south corner of the die
(``scripts/pin_table.py`` prints it from the routed DEF).

====================  ======  =====  =====  ===================  ==============================
pins                  side    layer  count  span (um)            notes
====================  ======  =====  =====  ===================  ==============================
``host_clk``          north   met2   1      1,115.27
``host_rst_n``        north   met2   1      1,116.19
``host_in_valid``     north   met2   1      1,117.11
``host_in_data``      north   met2   32     1,118.03 - 1,146.55
``host_in_ready``     north   met2   1      1,147.47
``host_out_valid``    north   met2   1      1,148.39
``host_out_data``     north   met2   32     1,149.31 - 1,177.83
``host_out_ready``    north   met2   1      1,178.75
``dac_valid``         east    met3   1      303.62
``dac_data``          east    met3   64     304.98 - 390.66
``gate_in``           south   met2   6      315.79 - 320.39      straight to ``gate_capture``
``scan_in``           south   met2   12     1,489.71 - 1,499.83
``scan_en``           south   met2   1      1,500.75
``rst_n``             south   met2   1      1,501.67
``clk``               south   met2   1      1,502.59
``scan_mode``         south   met2   1      1,503.51
``scan_out``          south   met2   12     1,504.43 - 1,514.55
``VDDA``              south   met4   1      33.12 (6 um wide)    ``gate_capture`` only
``VSSA``              south   met4   1      53.12 (6 um wide)    ``gate_capture`` only
``VDD``, ``VSS``      top     met5                               horizontal straps
====================  ======  =====  =====  ===================  ==============================

You must bring ``VDDA`` and ``VSSA`` from their own pads and never join them
to the core grid. The block's LVS shows them as nets of their own from these
pins to ``gate_capture`` (``scripts/lvs_supply_excerpt.sh``). ``VDD`` and
``VSS`` are joined from the chip's grid on met5. The block uses met1 to met5
for signals, so nothing of the chip may route over it.

The six gate signals go from the pads to the macro with no logic in between.
They have no timing arc, because the macro samples them asynchronously.

Clocks and resets
-----------------

==============  ==========  ==============  ==========================================
clock           functional  shift           source
==============  ==========  ==============  ==========================================
``clk``         13.333 ns   40 ns           engine, partitions, SRAMs, gate capture
``host_clk``    16.0 ns     40 ns           host side of both link FIFOs
==============  ==========  ==============  ==========================================

Drive the two clocks from independent sources. They are asynchronous to each
other in every mode. Each clock port drives the block's tree through a buffer
beside its pin, so the chip's clock net sees one buffer input.

``rst_n`` (``clk`` domain) and ``host_rst_n`` (``host_clk`` domain) are
asynchronous active-low inputs. Hold each low for at least eight cycles of the
slower clock, which is 128 ns in functional mode and 320 ns in shift mode.
After a main reset, wait at least 1,024 ``clk`` cycles before the first
packet, because the parser discards words until the link has been quiet that
long. The interface document gives the packet format and the start-up
sequence of tables, factors, parameters and RUN.

Port budgets
------------

====================  ==================================================================
ports                 budget outside the block
====================  ==================================================================
``host_*``            7.2 ns of input and output delay on ``host_clk``
``dac_*``             6.0 ns of output delay on ``clk``
``scan_*``            16 ns of input and output delay in shift mode, 1 ns in functional
                      mode, where they carry nothing
====================  ==================================================================

Delays count from the mean clock arrival at the block's port registers, with a
``sky130_fd_sc_hd__buf_4`` driving each input and 10 fF on each output. The
minimum delays are 0 ns, so the chip must not deliver an input earlier than
the clock edge at those registers.

Supplies
--------

The block runs from 1.8 V on ``VDD``. The workload test (a sustained
sinusoidal drive at the full step rate, ``+test=workload``) gives the
activity for the power figures below, at the typical corner (tt, 1.80 V,
25 C), from the sign-off runs of the release build (partition run 32, top run
33). Glitch power is left out, because the activity comes from a simulation
without cell delays.

=================================================  ==========  =========
what the power counts                              power       ``VDD``
=================================================  ==========  =========
the top's own cells and clock tree                 33.8 mW     18.8 mA
the macros as the top's power analysis counts      137.6 mW    76.4 mA
them: four partitions, six SRAMs and
``gate_capture``
the block in all                                   171.4 mW    95.2 mA
one partition, from its own analysis               19.9 mW     11.1 mA
=================================================  ==========  =========

The requirements count 5 mW for each SRAM and 3 mA on ``gate_capture``'s
digital supply, which is on ``VDD``. ``VDDA`` feeds only the macro's analog
part, whose current is not in the data sheet that this project has, so it
must come from the macro's owner. ``VSS`` and ``VSSA`` return the same
currents as their supplies. Currents are the power divided by 1.8 V.

The static drop budget is 3% of 1.8 V across the hierarchy, split as 1.5% for
the top's own grid and 1.5% for each partition's, since the drops add. The
release build measured 0.31% on ``VDD``, 0.32% on ``VSS`` and 0.02% on
``VDDA`` and ``VSSA`` at the top, fed at the ends of every fourth met5 strap
where the chip's ring meets them, and 0.013% (``VDD``) and 0.009% (``VSS``)
in the partition, fed on its met4 pins. The chip's own grid and pads must
keep their part within what remains of the 3%.

Test
----

``scan_mode`` high bypasses both reset synchronizers, so the reset ports drive
the flops directly, and ``scan_en`` high shifts every chain and opens every
clock gate. Chains 0 to 7 run through the partitions (two each, bits 2q and
2q+1 for ``u_bar_group``\ q), chains 8 to 10 through the top's ``clk`` flops
and chain 11 through its ``host_clk`` flops. Each chain stays in one clock
domain, so no lockup latch is needed, and no chain ends on a synchronizer's
first stage.

The chain check (``scripts/check_chains.tcl``) traced these lengths in the
release build's final databases (runs 32 and 33):

============  ===========================  ========  =============
chains        through                      clock     flops
============  ===========================  ========  =============
0 to 7        ``u_bar_group``\ q, bits     clk       3,023 (even),
              2q and 2q+1                            3,022 (odd)
8             the top                      clk       1,562
9, 10         the top                      clk       1,561 each
11            the top's host side          host_clk  299
============  ===========================  ========  =============

Shift at most 3,023 cycles, in shift mode (``scan_mode`` high, ``scan_en``
high, 40 ns clocks), to load or unload every chain. The chains are stitched
by place, so their order follows the layout, not the RTL; the flop order of
each chain is in the final netlist (``LEVEL.v``).

Views
-----

``make handoff`` builds the views of both levels from a clean checkout into
``build/handoff/``. The partition's LEF and Liberty are the abstract that the
top was built with, so that you get exactly the views that the block's own
timing used.

========================================  ===============================================
file                                      contents
========================================  ===============================================
``LEVEL.gds``                             layout, with the SRAMs' and partitions' GDS
                                          merged (``gate_capture`` is an empty cell)
``LEVEL.lef``                             abstract
``LEVEL_slow.lib``, ``_typical``,         timing at ss 1.60 V 100 C, tt 1.80 V 25 C and
``_fast``                                 ff 1.95 V -40 C, each written in a session of
                                          its own
``LEVEL.v``, ``LEVEL_power.v``            final netlist without and with supply pins
``LEVEL_slow.spef``, ``_typical``,        parasitics from the kit's extraction rules
``_fast``
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``   constraints of each mode
========================================  ===============================================

The SRAM Liberty of the kit is typical only. Every SRAM arc in the slow and
fast views is therefore an estimate, timed with a 10% derate. The
``gate_capture`` views rest on the macro's data sheet only for its slow-corner
clock-to-output and setup time (8.7 ns), its outline and its pin list. Its
hold times, the other corners' arcs, its transitions, capacitances and pin
places, and the 3 mA that the power analysis counts on its digital supply are
this project's assumptions, which the macro's owner must confirm.
