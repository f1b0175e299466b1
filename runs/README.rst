Runs
====

One row per run that reached a stage worth recording. Slack is at the slow corner (SS, 0.63 V, 100 C) with OCV derates and uncertainty in the constraints, ideal clocks before the tree. Routed runs give the sign-off command's slack, with hold at the worst corner. Area is standard-cell area without the SRAMs or the slices.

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
   * - `slice back end <slice_backend.rst>`_ run 1
     - 1b7d868
     - rop_slice
     - GDS, sign-off
     - +11.5
     - 0
     - -6.1
     - 0
     - 0
     - 2,236
   * - `slice back end <slice_backend.rst>`_ run 2
     - 699c29d
     - rop_slice
     - GDS, sign-off
     - +21.1
     - 0
     - +11.9
     - 0
     - 0
     - 2,219
   * - `slice back end <slice_backend.rst>`_ run 3
     - dbe831f
     - rop_slice
     - GDS, sign-off passed
     - +14.0
     - 0
     - +11.4
     - 0
     - 0
     - 2,195
   * - `top back end <top_backend.rst>`_ run 1
     - 20a174b
     - dione_rop
     - GDS, sign-off (port skew failed)
     - +22.1
     - 0
     - +6.1
     - 2 gcell edges
     - 0
     - 5,729
   * - `top back end <top_backend.rst>`_ run 2
     - f216e84
     - dione_rop
     - GDS, sign-off of clocks, slack, electrical and routing
     - +32.9
     - 0
     - +2.5
     - 2 gcell edges
     - 0
     - 5,790
   * - `top back end <top_backend.rst>`_ run 3
     - f216e84
     - dione_rop
     - GDS, whole sign-off (ir failed)
     - +32.9
     - 0
     - +2.5
     - 2 gcell edges
     - 0
     - 5,719
   * - `top IR drop <top_ir.rst>`_
     - f216e84
     - dione_rop
     - GDS, sign-off of power, IR drop, slack and routing
     - +28.5
     - 0
     - +1.1
     - not read
     - 0
     - not read
   * - `top closure <top_closure.rst>`_ hold 25
     - 35e9347 and trial edits
     - dione_rop
     - GDS, sign-off of slack and routing (routing failed: pins set back)
     - +26.0
     - 0
     - +15.8
     - not read
     - 3 (sign-off routing)
     - not read
   * - `top closure <top_closure.rst>`_ hold 25, setup 30
     - 35e9347 and trial edits
     - dione_rop
     - GDS, sign-off of slack (setup failed)
     - -17.5
     - -22.4
     - +4.2
     - not read
     - not read
     - not read
   * - `top closure <top_closure.rst>`_ hold 20, pockets
     - 35e9347 and trial edits
     - dione_rop
     - GDS, sign-off of slack and routing (routing failed)
     - +30.9
     - 0
     - +12.6
     - not read
     - 1 (sign-off routing)
     - not read
   * - `top closure <top_closure.rst>`_ hold 20, pockets and blockers
     - 35e9347 and trial edits
     - dione_rop
     - GDS, sign-off of slack and routing (routing failed)
     - +41.9
     - 0
     - +1.5
     - not read
     - 6 (sign-off routing)
     - not read
   * - `top closure <top_closure.rst>`_ hold 35
     - e4ec406
     - dione_rop
     - GDS, whole sign-off (only the stale pending row failed)
     - +34.7
     - 0
     - +9.3
     - not read
     - 0
     - 6,357
   * - `top closure <top_closure.rst>`_ make signoff
     - 4ec56f0
     - rop_slice
     - GDS, whole sign-off passed, from a clean checkout
     - +14.0
     - 0
     - +11.4
     - not read
     - 0
     - 2,195
   * - `top closure <top_closure.rst>`_ make signoff
     - 4ec56f0
     - dione_rop
     - GDS, whole sign-off passed, from a clean checkout
     - +34.7
     - 0
     - +9.3
     - not read
     - 0
     - 6,357
   * - `ECO 1 <eco1.rst>`_ whole run
     - d191193 (be01b76 with ``eco/rtl.patch``)
     - dione_rop-eco1
     - ECO on the routed 1.0 top, GDS, whole sign-off: all passed but levels, which had no run of the slice on its GDS in that build folder
     - +34.7
     - 0
     - +9.3
     - not read
     - 0
     - 6,357
   * - `release 1.1 <release.rst>`_ make signoff
     - 69f019e (be01b76 with ``eco/rtl.patch``)
     - dione_rop-eco1
     - ECO on the rebuilt 1.0 top, GDS, whole sign-off passed, from a clean checkout
     - +34.7
     - 0
     - +9.3
     - not read
     - 0
     - 6,357
   * - `spare cells <eco2.rst>`_ whole run
     - a1c714c (be01b76)
     - rop_slice-eco2
     - spares on the routed 1.0 slice, GDS, whole sign-off passed
     - +14.0
     - 0
     - +11.4
     - not read
     - 0
     - 2,219
   * - `spare cells <eco2.rst>`_ whole run
     - a1c714c (be01b76 with ``eco/rtl.patch``)
     - dione_rop-eco2
     - spares on the routed 1.1 top, GDS, whole sign-off passed
     - +33.6
     - 0
     - +9.5
     - not read
     - 0
     - 6,431
   * - `release 1.2 <release.rst>`_ make signoff
     - a1c714c (be01b76 with ``eco/rtl.patch``)
     - rop_slice-eco2, dione_rop-eco2
     - spares on the rebuilt 1.0 slice and 1.1 top, GDS, whole sign-off and release runs passed, from a clean checkout
     - +14.0, +33.6
     - 0
     - +11.4, +9.5
     - not read
     - 0
     - 2,219, 6,431
   * - `hold closure <r13.rst>`_ run A
     - before 4bdf537 (be01b76 with ``eco/rtl.patch``)
     - dione_rop-r13
     - port branch, chains by location, detailed route; stopped with 4,097 hold buffers
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - `hold closure <r13.rst>`_ run B
     - before 4bdf537 (be01b76 with ``eco/rtl.patch``)
     - dione_rop-r13
     - chains stitched again, routed hold stage, GDS, partial sign-off failed port skew at SS
     - +21.1
     - 0
     - +8.4
     - not read
     - not run
     - 5,520
   * - `hold closure <r13.rst>`_ run C
     - 4bdf537 (be01b76 with ``eco/rtl.patch``)
     - dione_rop-r13
     - port branch with a strong buffer, routed repair of setup too, GDS, whole sign-off passed
     - +40.0
     - 0
     - +11.0
     - not read
     - 0
     - 5,551
   * - `release 1.3 <release.rst>`_ make signoff
     - d542fe9 (be01b76 with ``eco/rtl.patch``)
     - dione_rop-r13
     - 1.0 to 1.2 rebuilt to the same DEF files, 1.3 top laid out again, GDS, whole sign-off and release run passed, from a clean checkout
     - +40.0
     - 0
     - +11.0
     - not read
     - 0
     - 5,551
   * - `hold closure, slice <r14.rst>`_ run 1
     - before ebaf58b (be01b76)
     - rop_slice-r14
     - chains stitched again after the tree, 5 ps before routing, SRAM clocks as in 1.2; judged at global route, 545 hold buffers there
     - not read
     - not read
     - not read
     - 0
     - not routed
     - not read
   * - `hold closure, slice <r14.rst>`_ run 2
     - ebaf58b (be01b76)
     - rop_slice-r14
     - SRAM clocks aimed 20 ps before the mean, routed hold stage at 10 ps, GDS, whole sign-off passed but the record, flat timing failed on scan_out[1]
     - +32.9
     - 0
     - +15.1
     - 0
     - 0
     - 2,140
   * - `hold closure, slice <r14.rst>`_ run 3
     - 8ee4b0d (be01b76)
     - rop_slice-r14
     - each chain keeps its last register, GDS, whole sign-off failed the power goal (24.696 mW)
     - +17.4
     - 0
     - +12.9
     - 0
     - 0
     - 2,142
   * - `hold closure, slice <r14.rst>`_ run 4
     - ae08019 (be01b76)
     - rop_slice-r14
     - leakage recovery, GDS, whole sign-off passed
     - +17.4
     - 0
     - +12.8
     - 0
     - 0
     - 2,142
   * - `hold closure, top <r14.rst>`_ run B
     - 2091ab4 (be01b76 with ``eco/rtl.patch``)
     - dione_rop-r14
     - leaf sizing and pads, GDS, own checks: flat skew 85.6/81.8 ps, flat setup failed
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
   * - `hold closure, top <r14.rst>`_ run C
     - before 99878fd (be01b76 with ``eco/rtl.patch``)
     - dione_rop-r14
     - port lead 5 ps, GDS, own checks: flat skew 69.4/76.8 ps, flat setup failed
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
   * - `hold closure, top <r14.rst>`_ runs D to F
     - before 50e4e60 (be01b76 with ``eco/rtl.patch``)
     - dione_rop-r14
     - corner pad, then leaf target at the 75th percentile, GDS, own checks: flat skew 117.5, 90.8 and 113.1 ps at SS
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
   * - `hold closure, top <r14.rst>`_ run G
     - 50e4e60 (be01b76 with ``eco/rtl.patch``)
     - dione_rop-r14
     - leaves judged again in three passes, GDS, own checks passed: flat skew 88.3/73.6 ps
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
   * - `hold closure, top <r14.rst>`_ run H
     - ae08019 (be01b76 with ``eco/rtl.patch``)
     - dione_rop-r14
     - leakage recovery, GDS, whole sign-off failed the port buffer check on scan_en
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
   * - `hold closure, top <r14.rst>`_ run I
     - e470ed5 (be01b76 with ``eco/rtl.patch``)
     - dione_rop-r14
     - scan_en port buffer, GDS, whole sign-off failed clock slew at TT (103.9 ps against 60)
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
   * - `hold closure, top <r14.rst>`_ run J
     - 32ae817 (be01b76 with ``eco/rtl.patch``)
     - dione_rop-r14
     - leaf sizing within the clock slew limit, GDS, whole sign-off passed
     - +36.8
     - 0
     - +10.8
     - 0
     - 0
     - 5,607
   * - `1.1 GHz grade, slice <g11.rst>`_ run 1
     - working tree on 1449318 (be01b76)
     - rop_slice-g11
     - 909 ps, GDS, whole sign-off passed but the record
     - +19.5
     - 0
     - +14.1
     - 0
     - 0
     - 2,144
   * - `1.1 GHz grade, top <g11.rst>`_ run A
     - working tree on 1449318 (be01b76 with ``eco/rtl.patch``)
     - dione_rop-g11
     - global route at 909 ps
     - -132.2 (router)
     - -45,959 (router)
     - not read
     - 727 tracks
     - not read
     - not read
   * - `1.1 GHz grade, top <g11.rst>`_ run B
     - working tree on 1449318 (be01b76 with ``eco/rtl.patch``)
     - dione_rop-g11
     - balance after global route, GDS, partial sign-off failed setup
     - -24.8
     - -278
     - not read
     - not read
     - not read
     - not read
   * - `1.1 GHz grade, top <g11.rst>`_ runs C to E
     - working trees on 786760b (be01b76 with ``eco/rtl.patch``)
     - dione_rop-g11
     - effort and price through the environment, no change; price before the design was read, stopped
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - `1.1 GHz grade, top <g11.rst>`_ run F
     - working tree on 23aca44 (be01b76 with ``eco/rtl.patch``)
     - dione_rop-g11
     - lower price of area, port leaves to the latest, partial sign-off failed port buffers and port skew
     - +8.1
     - 0
     - +2.6
     - not read
     - not read
     - not read
   * - `1.1 GHz grade, top <g11.rst>`_ run H
     - working tree on 23aca44 (be01b76 with ``eco/rtl.patch``)
     - dione_rop-g11
     - port buffers kept, chain end near the mean, partial sign-off passed, own flat checks failed
     - +8.7
     - 0
     - +9.3
     - not read
     - not read
     - not read
   * - `1.1 GHz grade, top <g11.rst>`_ runs I to L
     - c815f02 and working trees on 30b03a4 (be01b76 with ``eco/rtl.patch``)
     - dione_rop-g11
     - slice scan outputs at 700 ps, pads before clock gates, slice taps, pads taken out; flat skew 100.3 to 131.1 ps
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - `1.1 GHz grade, top <g11.rst>`_ run M
     - 0840648 (be01b76 with ``eco/rtl.patch``)
     - dione_rop-g11
     - run H rebuilt, GDS, whole sign-off failed the goal on cell area (5,995.4 um2)
     - +8.7
     - 0
     - +9.3
     - not read
     - 0
     - 5,995
   * - `1.1 GHz grade, top <g11.rst>`_ run N
     - working tree on 5fbb040 (be01b76 with ``eco/rtl.patch``)
     - dione_rop-g11
     - no hold margin before routing, 2,660 hold buffers, not kept
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - `1.1 GHz grade, top <g11.rst>`_ run O
     - working tree on 8b99720 (be01b76 with ``eco/rtl.patch``)
     - dione_rop-g11
     - one repair at global route after the balance, 2,030 hold buffers there, -90.5 ps; stopped at global route
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - `1.1 GHz grade, top <g11.rst>`_ run P
     - 4c791c8 (be01b76 with ``eco/rtl.patch``), release clone
     - dione_rop-g11
     - hold buffers trimmed on the routed layout, 1,379 hold buffers; release run passed
     - +4.1
     - 0
     - +9.3
     - not read
     - 0
     - 5,886
   * - `ECO 3 <eco3.rst>`_ on the 1.4 top
     - 40f9eeb (be01b76 with ``eco/rtl.patch`` and ``eco/rtl-eco3.patch``)
     - dione_rop-eco3
     - eleven cells placed and 24 nets routed again on the routed 1.4 top, partial sign-off with ``--record``
     - +36.8
     - 0
     - +5.6
     - not read
     - 0 (trial run's sample)
     - 5,609
   * - `ECO 3 <eco3.rst>`_ on the 1.5 top (release 1.7, withdrawn)
     - 40f9eeb (be01b76 with ``eco/rtl.patch`` and ``eco/rtl-eco3.patch``)
     - dione_rop-g11-eco3
     - eleven cells placed and 23 nets routed again on the routed 1.5 top, partial sign-off with ``--record``
     - +4.2
     - 0
     - +9.3
     - not read
     - not run
     - 5,888
   * - `release 1.6 <release.rst>`_ make signoff
     - 30b509e (be01b76 with ``eco/rtl.patch`` and ``eco/rtl-eco3.patch``)
     - dione_rop-eco3
     - 1.0 to 1.5 rebuilt, ECO 3 on the 1.4 top, GDS, whole sign-off with the release bars passed, from a clean checkout
     - +36.8
     - 0
     - +5.6
     - not read
     - 0
     - 5,609
