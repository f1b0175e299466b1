Runs
====

One row per run that reached a stage worth recording. Slack is at the slow corner (SS, 0.63 V, 100 C) with OCV derates and uncertainty in the constraints, ideal clocks before the tree. Area is standard-cell area without the SRAMs or the slices.

.. list-table::
   :header-rows: 1

   * - run
     - commit (RTL)
     - level
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area um2
   * - `trial <trial.rst>`_
     - be01b76
     - rop_slice
     - global placement, detailed placement
     - 0 (worst +99.6)
     - 0
     - not timed
     - 0.178 (placer)
     - not routed
     - 2,060
   * - `trial <trial.rst>`_
     - be01b76
     - dione_rop
     - global placement, detailed placement
     - -24.6
     - -52.7
     - not timed
     - 0.174 (placer)
     - not routed
     - 5,440
