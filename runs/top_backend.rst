Top back end
============

The placed ``dione_rop`` was taken through its own clock tree, global and detailed routing, filler cells and GDS on the routed slice's hand-off views (``make top-views``), and the sign-off command was run on it. Each run from the netlist to GDS takes about three minutes on eight threads.

.. image:: dione_rop-routed.png

Clock tree
----------

The ``gpu_clk`` root is placed at the inside corner. A repeater level with each slice's clock pin runs up each spine, and a tap beside it drives the pin. The corner registers hang on a buffer beside the root. The tree builder builds the register trees below this trunk, and every branch is then padded to the latest one, each slice counting with the 182 ps insertion delay of its slow model. The rules report passes on the routed database, with all 11,240 um of trunk wire on M6 and M7:

.. code-block:: text

   M6: 2097 reserved tracks at 0.016 + 0.256 n um, 148176 shapes checked, 0 on reserved tracks, 2097 blocked
   M7: 1782 reserved tracks at 0.016 + 0.256 n um, 104747 shapes checked, 0 on reserved tracks, 1782 blocked
   146 trunk nets, 11239.920 of 11239.920 um on the trunk layers outside pin access
   RULES PASS

The flat skew over all 35,807 flip-flops of the die (``make check-skew``) moved with each change:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - skew ps (SS)
     - insertion ps (SS)
     - top registers ps
   * - 21c893c
     - trunk, taps padded with BUFx4 (about 33 ps a pad)
     - 96.3
     - 573
     - 496 to 573
   * - 20a174b
     - last step taken by the size of each tap
     - 97.6
     - 560
     - 462 to 560
   * - 856ef2f
     - clock gates at their strongest size, corner branch counted 25 ps late
     - 77.6
     - 533
     - 455 to 512
   * - f216e84
     - slew margin in repair
     - 74.8
     - 527
     - 452 to 527

The top's own registers set the skew. The tree builder clocked each drain FIFO gate at the depth of a register, so the 64 registers behind it came one gate and one tree level late, up to 100 ps after the earliest top register. With every gate at ``ICGx8DC`` they fall in with the rest. The corner's tree routes later than its placement estimate, so the corner branch counts 25 ps later while the taps are padded. Two other attempts were dropped: a buffer per spine section for the spine registers (133 ps), and pads on the early leaves of the corner tree (101 to 108 ps), whose estimates did not hold after routing.

Power grid
----------

The first route left 1,380 violations, all between the top's M6 straps and the M6 supply pins of five slices, which met end to end at the slice edges, and 46 vias where an M5 strap ended inside an M6 strap. The M6 straps now stop 1 um short of the slices, and vias that overhang a strap end are removed. The router then reports 76 markers, all where a pin on the notch edges touches the notch, which it counts as an obstruction. The sign-off routing check finds no violation.

Sign-off
--------

The whole run on the layout of 20a174b (03:24 to 04:36 UTC, 72 minutes, DRC 55 of them) passed 27 checks, DRC and LVS among them, and failed three:

.. code-block:: text

   FAIL  clocks  port_skew/func/SS/gpu_clk: 0.05479 ns (at most 0.05), u_distributor.g_queue[0].ring[1][35]$_SDFFE_PP0P_/CLK at 0.4326, mean 0.4873; 266 of 2721 port registers over
   FAIL  levels  rop_slice: no run of its own has judged this GDS
   ERROR record  runs/signoff.csv has no row for dione_rop
   PASS  ir      VDD 0.90 %, VSS 0.98 % (limit 2 %)
   PASS  drc     3 of 3 items passed, 4205 s

The port skew miss came from the late gated registers and is gone from 856ef2f on. That layout missed the slew limit at one net (``rebuffer8121/A``, 354 ps against 320), which the slew margin of f216e84 removed. The layout of f216e84 passed ``--only clocks,slack,electrical,routing`` in two partial runs, and was not run whole. The slice's own run passed on the GDS that the top reads (same SHA-256), yet the levels check did not find it. No run with ``--record`` was made, so ``runs/signoff.csv`` has no row for the top.

.. list-table::
   :header-rows: 1

   * - figure
     - 20a174b, whole run
     - f216e84, partial runs
   * - setup slack ns (SS)
     - +0.022
     - +0.033
   * - hold slack ns (FF)
     - +0.006
     - +0.002
   * - port skew ns (SS, limit 0.05)
     - 0.055
     - 0.038
   * - top clock skew ns
     - 0.102
     - 0.072
   * - router violations
     - 0
     - 0
   * - IR drop % (limit 2)
     - 0.98
     - not run
   * - cell area um2 (without slices)
     - 5,729
     - 5,790

The placed setup miss of the trial (-24.6 ps on the packer's word aligner) is repaired by the layout, with no change to the RTL.

Whole run on the layout of f216e84
----------------------------------

``signoff run signoff/dione_rop.toml -j 8 --record`` ran from 04:39 to 05:23 UTC on the views of f216e84, after the slice's own run at 03:49 had passed on the same slice GDS. It passed every check but one:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1274 s
           fail drop/VDD: 9.1643 % (at most 2), 57.7 mV at u_slice6 (318.324, 49.296)
           fail drop/VSS: 6.6433 % (at most 2), 41.9 mV at u_slice2 (40.308, 374.16)
           note: each rop_slice counts with the 24.69 mW of its own run
   PASS  drc          3 of 3 items passed, 2315 s
   PASS  mutants      2 of 2 items passed, 1659 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: power_mw 206.0, macro_power_mw 197.5, setup_slack_ns 0.0329, hold_slack_ns 0.0025,
            clock_skew_ns 0.0718, port_skew_ns 0.0385, router_violations 0, drc_violations 0,
            mutants_percent 93.3, lines_percent 99.9, branches_percent 99.2, all_levels_cells 103697

The levels and record checks failed only because of the two pending rows written after the run of 20a174b, under which nothing failed any more. Those rows are removed.

The drop read 0.98% in the run of 20a174b because that run counted no power for the slices. With each slice at the 24.69 mW of its own run (its SRAMs at 23.3 mW), the top carries 206 mW, and its grid reaches the slices' M6 supply pins only through single minimum-width M7 straps every 3.072 um, fed from an M8 and M9 mesh at a 21.504 um pitch with one source point per bump. The drop stands in ``signoff/pending`` with these figures.
