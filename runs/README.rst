Run records
===========

Each row is one flow run that decided something. Slack is at the slow corner
(ss, 1.60 V, 100 C) for setup and at the fast corner for hold, with 5% OCV
derates, 0.4 ns of setup uncertainty and ideal clocks, from the flow's own
``3_place_timing.rpt``. Area is the standard-cell area without taps. No run
has reached routing yet, so overflow and DRC counts are not available.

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

The segment count was chosen from synthesis and the bench, as
`03_segment_count.rst <03_segment_count.rst>`_ records.
