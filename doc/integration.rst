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
long. The interface document gives the packet format. To start the engine,
write the tables, the factors and, where needed, the speed and angle while it
is idle (WRITE_TABLE, WRITE_FACTORS, WRITE_STATE), then the run-time
parameters (WRITE_PARAMS), and send RUN last.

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
25 C), from the sign-off runs of release 1.0's build (partition run 32, top
run 33). Glitch power is left out, because the activity comes from a simulation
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
build of release 1.0 measured 0.31% on ``VDD``, 0.32% on ``VSS`` and 0.02% on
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
final databases of release 1.0's build (runs 32 and 33):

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
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``   constraints of each mode, as sign-off reads them
========================================  ===============================================

The top's SDC of each mode ends with ``rotor_engine_sram_hold.sdc``, which
takes the early check derate off the SRAMs. The mode constraints that the flow
reads carry an early check derate of 1.10, which loosens the SRAMs' negative
hold times (-0.056 ns) by about 6 ps. A derate of 0.90 would tighten them by
as much, but sign-off's constraint check counts any early check derate below
one as relief and fails it, so the views' own hold times are used. Sign-off
and these views apply the correction, and the layout of release 1.0 was not
rebuilt for it. The SRAM access-time budget below holds every SRAM hold check
at ff to the scaled hold time, which is stricter than either.

The SRAM Liberty of the kit is typical only. Every SRAM arc in the slow and
fast views is therefore an estimate, timed with a 10% derate. The
``gate_capture`` views rest on the macro's data sheet only for its slow-corner
clock-to-output and setup time (8.7 ns), its outline and its pin list. Its
hold times, the other corners' arcs, its transitions, capacitances and pin
places, and the 3 mA that the power analysis counts on its digital supply are
this project's assumptions, which the macro's owner must confirm.

SRAM access-time budget
-----------------------

The kit's views of ``sky130_sram_2kbyte_1rw1r_32x512_8`` and
``sky130_sram_1kbyte_1rw1r_32x256_8`` are typical only, at 1.8 V and 25 C.
Sign-off times the SRAMs at ss and ff with these views and a 10% derate (1.10
late and 0.90 early on delays, 1.10 on setup and hold times). The kit's
multi-corner view of its 32x256 OpenRAM macro (``sram_1rw1r_32_256_8_sky130``)
moves by exactly 10% between its SS, TT and FF corners at 1.8 V and 25 C, so
the derate covers process but not the 1.60 V and 100 C of the slow corner. The
limits below, which every SRAM port must meet at the corners, come from an
analysis on the release databases of runs 32 and 33 (run record SRAM
access-time budget). All of its figures are estimates, because no SRAM view at
1.60 V 100 C or 1.95 V -40 C exists.

``scripts/sram_budget.sh`` measures how the standard cells' delays scale
between corners and times the whole block flat with the SRAM arcs scaled the
same way. It then finds, for every SRAM pin, the arc value at which the
worst path through that pin has no slack left. It takes about 3.5 minutes on
two threads and needs the sign-off netlists and SPEF of both levels.

Corner ratios
~~~~~~~~~~~~~

The ratios come from the sky130_fd_sc_hd Liberty tables, interpolated at
0.1 ns input slew and at 10 fF and 50 fF, on the cells that make up an SRAM's
decoders, drivers and latches: inv and buf at drives 1, 2, 4 and 8, nand2 and
nor2 at drives 1 and 4, and dfxtp_1 and dfxtp_4 from clock to Q.

=========  ====  ==================  ==================
cells      arcs  ss / tt             ff / tt
=========  ====  ==================  ==================
inv        16    1.32 to 1.87        0.41 to 0.82
buf        16    1.58 to 1.77        0.66 to 0.74
nand2      16    1.34 to 2.19        0.57 to 0.82
nor2       16    1.48 to 1.77        0.52 to 0.79
dfxtp      8     1.80 to 1.98        0.64 to 0.69
all        72    mean 1.66           mean 0.70
=========  ====  ==================  ==================

The budget uses the extremes, 2.19 at ss and 0.41 at ff. The slow extreme is
a nand2 falling into a heavy load, which is the shape of a decoder stage or a
bitline pulled down through a stack, so the mean would understate exactly the
paths that set an SRAM's access time. The fast extreme gives the shortest
clock to output and, because the views' hold time is negative, the largest
hold time. At ss the SRAM delays are scaled by 2.19 with the 5% on-chip
variation of the other cells on top, and their setup and hold times by 2.19.
At ff the delays carry 0.41 with the same 5% on either side, and the checks
0.41.

Budget per port
~~~~~~~~~~~~~~~

Every figure is given as the SRAM's view would state it, before on-chip
variation. Typical is the view's own value at the pin's load, scaled is
typical times the ratio, and the limit is the value at which the port's
worst path just meets timing. Read data is captured on the rising edge after
the falling edge that launches it, so a read has half a period. Inputs
include address, chip select and, on port 0, write enable and write data.
``wmask0`` is tied high in every wrapper and has no path.

=====================  ====  =====================  =======================  =====================
instance               port  clock to output, ss    input setup, ss          input hold, ff
                             typical / scaled /     typical / scaled /       typical / scaled /
                             limit                  limit (binding pins)     limit (binding pins)
=====================  ====  =====================  =======================  =====================
``u_coupling_ram0``    0     0.415 / 0.909 / 3.175  0.103 / 0.226 / 10.506   -0.056 / -0.023 / 0.265
                                                    (addr0)                  (din0)
``u_coupling_ram0``    1     0.391 / 0.857 / 4.297  0.103 / 0.226 / 10.687   -0.056 / -0.023 / 0.183
                                                    (addr1)                  (addr1)
``u_coupling_ram1``    0     0.395 / 0.864 / 4.694  0.103 / 0.226 / 10.334   -0.056 / -0.023 / 0.196
                                                    (addr0)                  (csb0)
``u_coupling_ram1``    1     0.391 / 0.857 / 3.918  0.103 / 0.226 / 10.793   -0.056 / -0.023 / 0.197
                                                    (addr1)                  (addr1)
``u_coupling_ram2``    0     0.441 / 0.966 / 4.693  0.103 / 0.226 / 10.335   -0.056 / -0.023 / 0.131
                                                    (addr0)                  (addr0)
``u_coupling_ram2``    1     0.431 / 0.944 / 4.223  0.103 / 0.226 / 10.250   -0.056 / -0.023 / 0.157
                                                    (addr1)                  (addr1)
``u_coupling_ram3``    0     0.418 / 0.916 / 3.707  0.103 / 0.226 / 10.302   -0.056 / -0.023 / 0.445
                                                    (web0)                   (addr0)
``u_coupling_ram3``    1     0.396 / 0.867 / 4.442  0.103 / 0.226 / 10.832   -0.056 / -0.023 / 0.250
                                                    (addr1)                  (csb1)
``u_saturation_ram``   0     0.349 / 0.764 / 3.413  0.103 / 0.226 / 10.590   -0.056 / -0.023 / 0.156
                                                    (web0)                   (addr0)
``u_saturation_ram``   1     0.350 / 0.767 / 5.260  0.103 / 0.226 / 9.280    -0.056 / -0.023 / 0.301
                                                    (addr1)                  (csb1)
``u_slotting_ram``     0     0.362 / 0.793 / 3.527  0.103 / 0.226 / 10.894   -0.056 / -0.023 / 0.156
                                                    (addr0)                  (addr0)
``u_slotting_ram``     1     0.353 / 0.774 / 5.245  0.103 / 0.226 / 10.283   -0.056 / -0.023 / 0.236
                                                    (addr1)                  (addr1)
=====================  ====  =====================  =======================  =====================

All figures are in ns. The limits rest on the layout and the standard cells
only, so they hold whatever ratio you assume. Read data at ff has no useful
lower limit: a clock to output of about -6.9 ns would still meet hold,
because the capture edge comes half a period after the launch.

If your memory model gives other figures, compare them with the limits. The
SRAMs must give, at ss, 1.60 V and 100 C, a clock to output of at most
3.17 ns on every port and a setup time of at most 9.28 ns, and at ff, 1.95 V
and -40 C, a hold time of at most 0.131 ns on every input. These are the
smallest limits of the table, which gives each port's own limit.

Risk
~~~~

No path fails with the scaled figures. The tightest margins are the
read-back port of ``u_coupling_ram0`` (limit 3.175 ns against 0.909 ns
scaled, 2.27 ns of margin) and the hold of ``addr0`` on ``u_coupling_ram2``
at ff (0.131 ns against -0.023 ns, 0.154 ns of margin). The read-back margin
is small because the port's capture register is placed about 630 um from the
macro and the path runs through 11 repeaters (2.75 ns at ss). The engine's
port 1 reads keep at least 3.06 ns of margin.

The larger risk is the macros themselves. The kit's 32x256 multi-corner view
gives 5.92 to 7.83 ns from clock to output at TT, 1.8 V and 100 C, thirteen
times its 25 C figure, which is far outside every ratio that the standard
cells show. If the block's SRAMs behave like that at 100 C, every read port
misses its limit, by 0.66 ns (``u_saturation_ram`` port 1) to 2.74 ns
(``u_coupling_ram0`` port 0) against that view's smallest figure, before the
drop to 1.60 V is counted. The logic-cell ratio
also says nothing about bitline and sense-amplifier timing. The memory's
owner must therefore confirm the clock to output at the slow corner against
the limits above.

Note that sign-off's early check derate of 1.10 makes the views' negative
hold time more negative (-0.062 ns instead of -0.056 ns), which relaxes the
SRAM hold checks at ff by 6 ps. The fast ratio tightens them instead, to
-0.023 ns, and they still meet with 0.154 ns.

The analysis leaves out the SRAM output transitions (they stay at the view's
2 to 16 ps), shift mode, and the SRAM minimum period and pulse width, which
scaled by 2.19 come to 4.28 and 2.14 ns against 13.333 and 6.667 ns.

Antenna ratios across macro edges
---------------------------------

Sign-off's antenna check sees ``bar_group``, the SRAMs and ``gate_capture``
only through their LEF, so it cannot judge a piece of a net whose gate lies on
one side of a macro edge and whose metal lies on the other.
``scripts/antenna_gds.py`` measures the technology LEF's partial antenna
ratios on the merged GDS, macro contents included, and ``make antenna-gds``
runs it on the final GDS of both levels. It stands beside sign-off's check and
does not replace it.

The top puts a ``diode_2`` beside every standard cell that a partition output
drives, after global routing and in each repair round, because the
partition's driver may join its output wire only on a higher layer than the
wire that reaches the top's gate.

For each routing layer, a piece is a set of shapes connected through that
layer and the layers below it, down to poly and diffusion. Its ratio is the
side area on that layer (perimeter times THICKNESS) over the area of poly on
diffusion in the piece, and for the cut layer above it the cut area over the
same gate area. The limit is the layer's ANTENNADIFFSIDEAREARATIO or
ANTENNADIFFAREARATIO table at the source and drain diffusion in the piece, so
a driver or a diode counts only from the layer that joins it. Beyond the
table's last point the last segment is extended, as OpenROAD's checker does.
Pieces without a gate are not judged.

The report lists every violation with its ratio, limit, location, net and gate
pins, and says whether the piece lies inside one macro instance, crosses a
macro edge or lies in the top alone. A piece inside a kit SRAM is listed in a
section of its own and does not fail the check, because that layout is the
kit's. ``scripts/antenna_gds_cases.sh`` runs the check on nine small layouts
and two bad inputs, each with its expected ratio or failure line.

Two parts of the merged GDS need care:

- ``gate_capture`` has no layout. With ``--abstract views/gate_capture.lef``
  its pins are drawn from the abstract and carry its stated gate and
  diffusion areas, as sign-off sees them. Without it, a piece that ends on
  the macro counts nothing there.
- The partition's met3 pins reach 0.46 um beyond its own drawn wires on pin
  purpose (70/16) alone, and every top-level wire to a partition pin ends on
  that part. The check therefore joins pin-purpose metal to the drawing layer
  and lists its area. ``--drawing-only`` measures drawing alone, in which
  each of the 728 partition pin connections is open. Sign-off's DRC and its
  Magic extraction count pin shapes as metal, and so does the kit's Magic
  technology, but the kit's KLayout LVS deck and its pin-purpose DRC read
  drawing only. If your mask flow takes metal from drawing alone, these
  stubs must be drawn before tape-out. The top's own pins were not measured.

The table gives the runs on three threads. Run 41 is the top before the
third round's port register edit, and run 42 the released top. The base
layout is the top after detailed routing, before its repair rounds.

==================================  ==========  ========  ======
layout                              violations  run time  memory
==================================  ==========  ========  ======
``bar_group`` eco3, run 40          0           125 s     0.7 GB
``rotor_engine`` eco3, run 42       0           1,094 s   2.4 GB
``rotor_engine`` eco3, run 41       0           1,095 s   2.5 GB
``rotor_engine`` eco3, run 41,      4           1,097 s   2.4 GB
drawing only
``rotor_engine`` base, run 41       1           977 s     2.4 GB
==================================  ==========  ========  ======

On drawing alone, the four violations of run 41's top are top-level met3
wires to partition inputs, cut off at the pin stubs (``net23551`` at 471.5 of
400 with the top's gate only). Joined, ``net23551`` adds the partition's input
gate and measures 270.6 of 400. ``flux_data[237]`` measures 654.4 on met3 in
run 41, as the partition's driver joins it only on met4, and passes because
the diode beside ``u_flux_sum0/place21004`` gives it 0.435 um2 of diffusion
(limit 2,773.9). The one violation of the base top, ``net17674`` on met1 at
408.5 of 400, counts the met1 of the ``sdfrtp_1`` cell's own ``RESET_B`` pin,
which OpenROAD leaves out (396.94). It is within its limit after the repair
rounds. On the
partition alone, the figures agree with ``check_antennas`` to within 0.05,
and neither finds a violation.
