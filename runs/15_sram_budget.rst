SRAM access-time budget
=======================

This record is an analysis of the release databases (runs 32 and 33). Nothing
in the layout or the constraints changed.

Cause
-----

The kit's views of both SRAMs are typical only (1.8 V, 25 C). Sign-off times
them at ss and ff with a 10% derate on their arcs. The kit's own multi-corner
view of a 32x256 OpenRAM macro moves by exactly 10% between its process
corners at 1.8 V and 25 C, so the derate covers process but not the 1.60 V and
100 C of the slow corner. The question was how long the SRAMs' clock to
output and setup may become at ss, and how short at ff, before a path fails.

What was run
------------

::

    scripts/sram_budget.sh build/sram_budget
    scripts/sram_budget_cases.sh build/sram_budget/cases

with ``FLAT_TOP_DIR`` and ``FLAT_PARTITION_DIR`` set to the release build's
sign-off folders of ``rotor_engine`` and ``bar_group``.

``scripts/sram_budget_ratios.py`` reads the delay tables of 14 cells (inv,
buf, nand2 and nor2 of several drives, and dfxtp clock to Q) at
tt_025C_1v80, ss_100C_1v60 and ff_n40C_1v95, interpolated at 0.1 ns input
slew and at 10 fF and 50 fF. It takes under a second. Two OpenSTA sessions
(ss and ff, one thread each) then run the whole of
``scripts/flat_timing.tcl`` on both levels' final netlists and sign-off's
SPEF, replace the SRAM derate by the ratio, and time every SRAM pin. The pair
took 3 minutes 20 seconds, and the cases 3 minutes.

The ratio script printed:

::

    72 arcs: ss / tt mean 1.657, largest 2.187; ff / tt mean 0.700, smallest 0.412
    slow ratio 2.19, fast ratio 0.41

    sram_1rw1r_32_256_8_sky130: clock to dout and setup against TT_1p8V_25C (comparison only)
      SS_1p8V_25C   clock to dout 0.494 to 0.654 ns, ratio 1.099 to 1.100; setup 0.165 ns against 0.165
      FF_1p8V_25C   clock to dout 0.404 to 0.535 ns, ratio 0.899 to 0.900; setup 0.165 ns against 0.165
      TT_1p7V_25C   clock to dout 0.476 to 0.630 ns, ratio 1.059 to 1.060; setup 0.165 ns against 0.165
      TT_1p8V_100C  clock to dout 5.919 to 7.834 ns, ratio 13.166 to 13.184; setup 0.165 ns against 0.165

The largest slow ratio is nand2_1 falling into 50 fF, the smallest fast ratio
inv_8 falling into 10 fF. Both extremes were taken. At ss the SRAM delays
carry 2.19 with the 5% on-chip variation on top (late 2.30, early 2.08), and
their setup and hold times 2.19. At ff the figures are 0.41, 0.43 and 0.39.

Results
-------

Both sessions passed: no path through an SRAM pin fails with the scaled arcs.
The tightest rows of ``budget.rpt`` at ss and at ff (figures in ns as the
view would state them):

::

    instance           port group   pins  worst pin   typical   scaled    limit   margin    slack
    u_coupling_ram0    0    dout      32  dout0[2]      0.415    0.909    3.175    2.265    2.378
    u_coupling_ram1    1    dout      32  dout1[1]      0.391    0.857    3.918    3.061    3.214
    u_saturation_ram   1    addr       8  addr1[7]      0.103    0.226    9.280    9.054    9.054

    instance           port group   pins  worst pin   typical   scaled    limit   margin    slack
    u_coupling_ram2    0    addr       9  addr0[6]     -0.056   -0.023    0.131    0.154    0.154

The limit of a read port is the largest clock to output at ss, that of an
input the largest setup time at ss or hold time at ff. A limit does not
depend on the ratio. The bad case with a ratio of 8.00 gave the same 3.175 ns
for ``dout0`` of ``u_coupling_ram0``, there with a slack of -0.155 ns.

The worst read is the read-back of ``u_coupling_ram0``. Its capture register
is placed about 630 um south and 330 um east of the ``dout0[2]`` pin (by the
final DEF), and the path spends 2.75 ns in 11 repeaters after the SRAM
(``u_coupling_ram0_read.rpt`` at ss). The specification's Memories section
had placed these registers within 50 um of the ``dout`` pins. It now gives
the distances that ``scripts/check_layout.tcl`` reports on this build, 102 um
to 974 um for the farthest register of each read port:

::

                       0.095    0.000   11.598 v u_coupling_ram0/u_sram/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
         1    0.007    0.005    0.955   12.553 v u_coupling_ram0/u_sram/dout0[2] (sky130_sram_2kbyte_1rw1r_32x512_8)
         1    0.020    0.108    0.281   12.834 v wire23298/X (sky130_fd_sc_hd__buf_2)
    ...
         1    0.009    0.043    0.209   15.307 v wire23291/X (sky130_fd_sc_hd__buf_6)
                       0.043    0.001   15.307 v u_coupling_ram0/bus_read_data[2]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
    ...
                                         2.378   slack (MET)

Worst slack in ns, at the sign-off derate and with scaled arcs (read data and
inputs, setup at ss, hold at ff):

====================  ===============  ===============  ===============  ===============
instance              read setup       input setup      read hold        input hold
====================  ===============  ===============  ===============  ===============
``u_coupling_ram0``   2.877 / 2.378    10.392 / 10.280  6.908 / 6.694    0.244 / 0.206
``u_coupling_ram1``   3.684 / 3.214    10.221 / 10.109  6.892 / 6.692    0.258 / 0.219
``u_coupling_ram2``   3.960 / 3.444    10.137 / 10.025  6.944 / 6.741    0.192 / 0.154
``u_coupling_ram3``   3.433 / 2.931    10.189 / 10.077  6.974 / 6.755    0.312 / 0.273
``u_saturation_ram``  3.200 / 2.782    9.166 / 9.054    6.896 / 6.714    0.217 / 0.178
``u_slotting_ram``    3.306 / 2.872    10.170 / 10.057  6.886 / 6.706    0.217 / 0.179
====================  ===============  ===============  ===============  ===============

The input hold slack falls by 38 ps at ff. Sign-off's early check derate of
1.10 turns the view's hold time of -0.056 ns into -0.062 ns, which relaxes the
check, where the fast ratio gives -0.023 ns.

Cases
-----

``scripts/sram_budget_cases.sh`` passed. Each case failed with its own line:

=================  ================================================================
case               failure
=================  ================================================================
``bad_table``      a slow-corner Liberty whose inverter table is one value short:
                   "inv_1 A to Y cell_fall has 3 values for a 2 x 2 table"
``bad_ratios``     a ratio file with a word in place of the slow ratio: "cannot
                   parse"
``slow_ratios``    a slow ratio of 8.00: "u_coupling_ram0 dout0[2]: slack -0.155
                   ns with the SRAM arcs scaled by 8.00"
=================  ================================================================

Not checked
-----------

* The SRAM output transitions were not scaled (the view gives 2 to 16 ps),
  so the first cell after each ``dout`` pin sees the typical slew.
* The SRAM minimum period and pulse width (1.956 and 0.978 ns typical) were
  not timed again. Scaled by 2.19 they are 4.28 and 2.14 ns, against 13.333
  and 6.667 ns.
* Shift mode was not analysed.
* ``wmask0`` is tied high in every wrapper, and 14 ``dout1`` pins of each
  table SRAM have no load, so these pins have no path.
* The ratio comes from logic cells. Bitline and sense-amplifier timing can
  scale differently with voltage and temperature, and the kit's 32x256 view
  at 100 C (5.92 to 7.83 ns, 13 times its 25 C figure) is far outside every
  ratio measured here.
