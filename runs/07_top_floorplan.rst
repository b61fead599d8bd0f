Top floorplan for routing
=========================

Runs 15 and 16 overflowed in global route. A reading of the congestion
reports of both showed that most of the overflow sat in GCells of no
capacity, over the partitions, the coupling SRAMs and the slotting SRAM, and
not in the spine itself:

==================================  ==========  ===========
overflow by place (run 16 report)   zero-cap    with tracks
==================================  ==========  ===========
over the partition column           3,792       0
south band                          2,106       96
spine                               14          169
==================================  ==========  ===========

The placer had put cells where their nets could leave only over a macro: 642,
373, 328 and 328 cells in the 25 um channels between the partitions and in the
north strip over them, mostly from ``u_mech_model``, and more in the 20 um
gaps under the table SRAMs:

::

   u_mech_model/_2805_   u_mech_model/place16507  1819.8  486.9
                         u_mech_model/_6760_      1834.9 1082.6   (channel above u_bar_group3)

Run 17 keeps those places free with placement blockages (hard in the
channels and the north strip over the partition column, soft under the table
SRAMs, where the pin drivers of the south edge are legalized) and keeps the
530 um spine of run 16. The functional SDC now gives the test ports zero
delays. At 6.0 ns the scan enable into every flop and the chain ends on the
south edge had bound the flow's repair, although the functional sign-off mode
holds them by case analysis:

::

   [INFO FLW-0932] Taps removed from blockages: 2008
   [INFO FLW-0920] 3_place: slow setup WNS -0.063 ns TNS -0.323 ns, fast hold WNS -0.622 ns
   [INFO FLW-0920] 4_cts: slow setup WNS 0.001 ns TNS 0.000 ns, fast hold WNS 0.049 ns

The tree step went from -1.322 ns in run 16 to +0.001 ns. Global route still
overflowed, by 8,993 after 30 extra iterations, and the report put it in one
place: the 64 um between the top of the slotting SRAM (y = 428 um) and the
bottom of ``u_bar_group3`` (y = 492 um), and over the partition beside it.

::

   met1            436889        128871           29.50%             2 /  1 / 2239
   met2            463037        176601           38.14%             1 /  3 / 5720
   Total          1756182        490132           27.91%             9 /  6 / 8993

Every net between the spine and the east end of the south band (stator
currents, flux sums, the configuration bus, the DAC word) passes through that
gap, about 250 nets against about 200 horizontal tracks. The run was stopped
in the repair after global route.

Run 19 made the south band 600 um high, so that the gap is 182 um, with the
die 3,046.40 um high. The overflow fell to 786, all of it in GCells of no
capacity at the edges of the two table SRAMs, where the drivers of the
saturation SRAM's east pins and the slotting SRAM's west pins share a 60 um
gap:

::

   Total          1930562        403798           20.92%             5 /  5 / 786

   net22140   wire22140/A  buf_4  894.7 190.4   (in the gap)
              wire22141/X  buf_2  724.0  24.5   (under the saturation SRAM)

Run 19 was stopped in the repair after global route. Run 20 puts the table
SRAMs 100 um apart and routed globally without overflow:

::

   [INFO FLW-0920] 3_place: slow setup WNS -0.041 ns TNS -0.390 ns, fast hold WNS -0.627 ns
   [INFO FLW-0920] 4_cts: slow setup WNS 0.023 ns TNS 0.000 ns, fast hold WNS 0.052 ns
   Total          1932096        396590           20.53%             0 /  0 /  0

``rotor_engine_congestion_grt.png`` is its GCell usage (green under half of
the tracks, yellow 80%, red full, macros grey). The top's logic gathers at
the south end of the spine, over the stator and mechanical models, where
met2 and met4 are fullest.

======================  =============  ===========  ========
run                     die (um)       tree WNS     overflow
======================  =============  ===========  ========
15, 250 um spine        2,122 x 2,927  -0.912 [1]_  48,027
16, 530 um spine        2,402 x 2,927  -1.322 [2]_  6,248
17, channels kept free  2,402 x 2,927  +0.001       8,993
19, 600 um band         2,402 x 3,046  -0.044       786
20, table SRAMs 100 um  2,402 x 3,046  +0.023       0
======================  =============  ===========  ========

.. [1] a trial with the functional case analysis, on placement estimates
.. [2] the flow's own figure, with the scan enable at a 6 ns budget

Runs 19 and 20 were placed with the functional SDC's test port delays at
0 ns; from the clock tree on they read the committed 1 ns. The two differ
only on the scan ports, which the functional sign-off mode holds by case
analysis. The stages up to global route of run 20 were then marked as
current for make, so a rebuild from a clean checkout repeats run 20 with 1 ns
throughout and need not match it cell for cell.
