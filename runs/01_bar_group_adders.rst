Partition placement and the adder map
=====================================

The first placement of ``bar_group`` (run 1) missed the slow corner by
4.137 ns. The worst path ran from the sweep's result tag through the state
bank's read multiplexer into the 32-bit saturating add of the state update,
and the add was a chain of ``sky130_fd_sc_hd__ha_1`` and ``fa_1`` cells:

::

   tag[3][0]$_DFF_P_/Q -> u_state_bank/_1117_ (mux4_2) -> _3888_ (ha_1) -> ... -> _3795_ (fa_1)
   ... 16.4 ns of logic, slack -7.83 ns before repair, -4.137 ns after

The cause is the platform's adder map, which maps every ``$alu`` to the kit's
full-adder cells, so every adder is a ripple carry. The flow now leaves
``ADDER_MAP_FILE`` empty, so that Yosys builds a prefix carry and ABC maps it
(run 2). Nothing in the RTL changed between the two runs.

==========================  ===========  ===========
figure                      run 1        run 2
==========================  ===========  ===========
setup WNS, slow             -4.137 ns    -0.044 ns
setup TNS, slow             -2491.3 ns   -0.170 ns
hold WNS, fast (ideal)      -0.057 ns    -0.078 ns
cells after synthesis       17,953       21,915
==========================  ===========  ===========

Run 2's worst path is ``operand_segment[0]`` through the state bank's read
multiplexer, the 32-bit saturating add and the write multiplexer into
``u_state_bank/current[226]``, 22 cells between the flops. Placement, with
6,045 scan flops swapped in, gives 23,615 cells (306,169 um2) plus 8,424 taps
on a core of 1,118.26 x 560.32 um, 48.9% utilization.

A clock-tree trial on the same database (run 3) gave +0.009 ns of setup and
+0.052 ns of hold slack, with propagated clocks. Routing was not run.

.. image:: bar_group_place.png
   :width: 600

The picture shows the placed partition, with its pins on the west edge and the
met4 straps.
