Run records
===========

Each row is one flow run that decided something. Slack is at the slow corner
(ss, 1.60 V, 100 C) for setup and at the fast corner for hold, with 5% OCV
derates and 0.4 ns of setup uncertainty. Up to placement it comes from the
flow's own report with ideal clocks; after the tree from the flow's report
with propagated clocks; for routed runs from the functional mode of a full
``signoff run`` on extracted parasitics. Area is the standard-cell area
without taps (for routed runs, signoff's cell area). Runs 1 to 7 used four
threads, runs 8 to 17 eight; from run 18 on the repair rounds and the top use six, and from run 23 on every step uses 12.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - bar_group
     - 93f098e
     - placement
     - -4.137
     - -2491.3
     - -0.057
     - n/a
     - n/a
     - not kept
     - `01_bar_group_adders.rst <01_bar_group_adders.rst>`_
   * - 2
     - bar_group
     - 93f098e
     - placement
     - -0.044
     - -0.170
     - -0.078
     - n/a
     - n/a
     - 306,169
     - `01_bar_group_adders.rst <01_bar_group_adders.rst>`_
   * - 3
     - bar_group
     - 93f098e
     - clock tree
     - +0.009
     - 0.000
     - +0.052
     - n/a
     - n/a
     - 343,227
     - `01_bar_group_adders.rst <01_bar_group_adders.rst>`_
   * - 4
     - rotor_engine
     - 93f098e
     - placement
     - -1.095
     - -107.5
     - -0.317
     - n/a
     - n/a
     - not kept
     - `02_rotor_engine_first.rst <02_rotor_engine_first.rst>`_
   * - 5
     - rotor_engine
     - a01a4e7
     - placement
     - -0.904
     - -46.5
     - -0.292
     - n/a
     - n/a
     - 398,448
     - `02_rotor_engine_first.rst <02_rotor_engine_first.rst>`_
   * - 6
     - rotor_engine
     - between a01a4e7 and 884f515
     - placement
     - -0.063
     - -0.081
     - -0.276
     - n/a
     - n/a
     - not kept
     - `04_rotor_engine_pipelining.rst <04_rotor_engine_pipelining.rst>`_
   * - 7
     - rotor_engine
     - 884f515
     - placement
     - -0.134
     - -2.820
     - -0.239
     - n/a
     - n/a
     - 392,175
     - `04_rotor_engine_pipelining.rst <04_rotor_engine_pipelining.rst>`_
   * - 8
     - bar_group
     - 93f098e
     - clock tree
     - -0.449
     - -35.53
     - +0.050
     - n/a
     - n/a
     - not kept
     - `05_partition_route.rst <05_partition_route.rst>`_
   * - 9
     - bar_group
     - 93f098e
     - GDS, sign-off
     - -0.230
     - n/a
     - +0.039
     - 0
     - 0
     - 346,980
     - `05_partition_route.rst <05_partition_route.rst>`_
   * - 10
     - bar_group
     - 93f098e
     - GDS, sign-off
     - -0.145
     - n/a
     - +0.022
     - 0
     - 437
     - 346,654
     - `05_partition_route.rst <05_partition_route.rst>`_
   * - 11
     - bar_group
     - 93f098e
     - GDS, sign-off
     - -0.185
     - n/a
     - +0.028
     - 0
     - 426
     - 345,430
     - `05_partition_route.rst <05_partition_route.rst>`_
   * - 12
     - bar_group
     - 93f098e
     - GDS, sign-off
     - -0.184
     - n/a
     - +0.026
     - 0
     - 0
     - 345,430
     - `05_partition_route.rst <05_partition_route.rst>`_
   * - 13
     - rotor_engine
     - 662573c
     - placement
     - -0.020
     - -0.040
     - -0.216
     - n/a
     - n/a
     - n/a
     - `06_top_clock_tree.rst <06_top_clock_tree.rst>`_
   * - 14
     - rotor_engine
     - 662573c
     - clock tree trials
     - -0.912
     - -3.71
     - n/a
     - n/a
     - n/a
     - n/a
     - `06_top_clock_tree.rst <06_top_clock_tree.rst>`_
   * - 15
     - rotor_engine
     - 662573c
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 48,027
     - n/a
     - n/a
     - `06_top_clock_tree.rst <06_top_clock_tree.rst>`_
   * - 16
     - rotor_engine
     - 662573c
     - global route, 530 um spine trial
     - n/a
     - n/a
     - +0.053
     - 6,248
     - n/a
     - n/a
     - `06_top_clock_tree.rst <06_top_clock_tree.rst>`_
   * - 17
     - rotor_engine
     - 662573c
     - global route, stopped
     - +0.001 (tree)
     - 0.000
     - +0.049
     - 8,993
     - n/a
     - n/a
     - `07_top_floorplan.rst <07_top_floorplan.rst>`_
   * - 18
     - bar_group
     - 662573c
     - two ECO rounds on run 12, sign-off
     - +0.035
     - 0.000
     - +0.033
     - 0
     - 0
     - 345,739
     - `08_partition_eco.rst <08_partition_eco.rst>`_
   * - 19
     - rotor_engine
     - 662573c
     - global route, stopped
     - -0.044 (tree)
     - -0.108
     - +0.051
     - 786
     - n/a
     - n/a
     - `07_top_floorplan.rst <07_top_floorplan.rst>`_
   * - 20
     - rotor_engine
     - 662573c
     - GDS, sign-off
     - +0.042
     - 0.000
     - -0.016 (-0.051 typical)
     - 0
     - 0
     - 438,920
     - `09_top_route.rst <09_top_route.rst>`_
   * - 21
     - rotor_engine
     - 662573c
     - GDS, sign-off
     - -0.232
     - -8.05
     - -0.023
     - 0
     - not run on the final GDS
     - n/a
     - `09_top_route.rst <09_top_route.rst>`_
   * - 22
     - rotor_engine
     - 662573c
     - GDS, flow report only
     - -0.00 (flow)
     - 0.00
     - n/a
     - 0
     - 0 (router)
     - n/a
     - `10_top_eco.rst <10_top_eco.rst>`_
   * - 22, repair round
     - rotor_engine
     - 662573c
     - GDS, sign-off
     - -0.113
     - -0.223
     - +0.048
     - n/a
     - 0
     - 453,246
     - `10_top_eco.rst <10_top_eco.rst>`_
   * - 23
     - bar_group
     - b65e16b
     - global route, stopped (GRT-0029)
     - -0.099 (placement)
     - -0.568
     - +0.040
     - n/a
     - n/a
     - not kept
     - `11_closure.rst <11_closure.rst>`_
   * - 24, two repair rounds
     - bar_group
     - b65e16b
     - GDS, sign-off
     - +0.106
     - 0.000
     - +0.061
     - 0
     - 0
     - 350,799
     - `11_closure.rst <11_closure.rst>`_
   * - 25, two repair rounds
     - rotor_engine
     - b65e16b
     - GDS, sign-off
     - +0.182
     - 0.000
     - +0.052
     - 0
     - 0
     - 455,772
     - `11_closure.rst <11_closure.rst>`_
   * - 26, three repair rounds
     - bar_group
     - b65e16b
     - GDS, sign-off
     - +0.122
     - 0.000
     - +0.062
     - 0
     - 0
     - 351,364
     - `12_release.rst <12_release.rst>`_
   * - 27, two repair rounds
     - rotor_engine
     - b65e16b
     - GDS, sign-off
     - +0.241
     - 0.000
     - +0.051
     - 0
     - 0
     - 460,997
     - `12_release.rst <12_release.rst>`_
   * - 28
     - rotor_engine
     - b65e16b
     - third repair round on run 27, sign-off
     - +0.242
     - 0.000
     - +0.048
     - 0
     - 0
     - n/a
     - `13_closing.rst <13_closing.rst>`_
   * - 29
     - rotor_engine
     - b65e16b
     - third round trial with fixes, sign-off
     - +0.242
     - 0.000
     - +0.048
     - 0
     - 0
     - n/a
     - `13_closing.rst <13_closing.rst>`_
   * - 30
     - bar_group
     - b65e16b
     - clean rebuild, GDS, sign-off
     - +0.122
     - 0.000
     - +0.062
     - 0
     - 0
     - n/a
     - `13_closing.rst <13_closing.rst>`_
   * - 31
     - rotor_engine
     - b65e16b
     - clean rebuild, GDS, sign-off
     - +0.242
     - 0.000
     - +0.048
     - 0
     - 0
     - n/a
     - `13_closing.rst <13_closing.rst>`_
   * - 32
     - bar_group
     - b65e16b
     - release build, GDS, sign-off
     - +0.122
     - 0.000
     - +0.062
     - 0
     - 0
     - 351,364
     - `14_release.rst <14_release.rst>`_
   * - 33
     - rotor_engine
     - b65e16b
     - release build, GDS, sign-off
     - +0.242
     - 0.000
     - +0.048
     - 0
     - 0
     - 461,986
     - `14_release.rst <14_release.rst>`_
   * - 34
     - bar_group
     - b65e16b
     - release 1.0.1 build, GDS, sign-off
     - +0.122
     - 0.000
     - +0.062
     - 0
     - 0
     - 351,364
     - `17_release.rst <17_release.rst>`_
   * - 35
     - rotor_engine
     - b65e16b
     - release 1.0.1 build, GDS, sign-off
     - +0.242
     - 0.000
     - +0.048
     - 0
     - 0
     - 461,986
     - `17_release.rst <17_release.rst>`_
   * - 36
     - bar_group
     - b65e16b
     - release 1.0.2 build, GDS, sign-off
     - +0.122
     - 0.000
     - +0.062
     - 0
     - 0
     - 351,364
     - `18_release.rst <18_release.rst>`_
   * - 37
     - rotor_engine
     - 5934b15
     - GDS, sign-off: slew 0.831 ns on one net at ss, register clock slew 233 ps at tt
     - +0.205
     - 0.000
     - +0.062
     - 0
     - 0
     - 461,563
     - `18_release.rst <18_release.rst>`_
   * - 38
     - rotor_engine
     - 5934b15
     - third round again, sign-off: slew 0.786 ns at a partition output
     - +0.203
     - 0.000
     - +0.015
     - 0
     - 0
     - not kept
     - `18_release.rst <18_release.rst>`_
   * - 39
     - rotor_engine
     - 5934b15
     - third round again, GDS, sign-off
     - +0.203
     - 0.000
     - +0.019
     - 0
     - 0
     - 461,850
     - `18_release.rst <18_release.rst>`_
   * - 40
     - bar_group
     - b65e16b
     - release 1.0.3 build, GDS, sign-off
     - +0.122
     - 0.000
     - +0.062
     - 0
     - 0
     - 351,364
     - `19_release.rst <19_release.rst>`_
   * - 41
     - rotor_engine
     - 5934b15
     - diodes on partition outputs, GDS, sign-off: port skew 0.516 ns at ss
     - +0.211
     - 0.000
     - +0.010
     - 0
     - 0
     - 462,282
     - `19_release.rst <19_release.rst>`_
   * - 42
     - rotor_engine
     - 5934b15
     - third round again with the port register edit, GDS, sign-off
     - +0.208
     - 0.000
     - +0.011
     - 0
     - 0
     - 462,292
     - `19_release.rst <19_release.rst>`_

``signoff.csv`` holds the main figures of the release 1.0.2 build, partition
run 36 (equal to run 32) and top run 39, written by ``signoff run
signoff/NAME.toml --record`` (SIGNOFF PASS at the top). The check ``record``
of later runs reads it, and runs 40 and 42 of release 1.0.3 passed it.

The segment count was chosen from synthesis and the bench, as
`03_segment_count.rst <03_segment_count.rst>`_ records.
