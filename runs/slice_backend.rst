Slice back end
==============

The placed ``rop_slice`` was taken through the clock tree, global and detailed routing, filler cells and GDS, and its hand-off views were written (``make slice-views``). Both corners (SS and FF) are repaired in the flow, with a hold margin of 15 ps. The whole flow from the netlist to GDS takes about 30 seconds on eight threads.

.. image:: rop_slice-routed.png

Clock trunks off their layers
-----------------------------

The first routed database failed the rules report on the clock trunks, although the router had been given M5 and M6 for clock nets.

.. code-block:: text

   FAIL clock trunk clknet_leaf_1_gpu_clk has 1.383 um on M3 at (49.032 35.715)
   FAIL clock trunk clknet_leaf_2_gpu_clk has 1.392 um on M4 at (23.328 46.608)
   93 trunk nets, 2170.128 of 2329.359 um on the trunk layers outside pin access
   RULES FAIL (70)

The router takes a clock gate's clock pin for a register's, so the nets that feed only the 125 clock gates were routed as leaves, on M2 to M4. The hook before global routing now walks the tree from ``gpu_clk`` and holds every net that reaches no flip-flop or SRAM to M5 and M6 by name. After that all trunk length lies on M5 and M6 and the rules report passes.

The SRAM clock pins are taken off the clock net before the tree is built and joined to the register tree afterwards. The first version hung a bank on the nearest leaf buffer, which could be a leaf behind a clock gate. Only leaves of the ungated tree are taken now.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - failing items
     - cause
     - fix
   * - 1
     - structure, equiv, rtl, slack (hold in shift)
     - The tie net left at ``scan_out[0]`` after stitching kept the port's name. The netlist written from the layout then joined it to the port, which put the end of chain 0 on the test enable of an inferred clock gate (``u_encoder.resume_block`` lost its gating). ``scan_en`` was untimed in the flow, and missed hold at one flip-flop's ``SE`` by 6 ps at FF.
     - The stitch renames that net. ``scan_en`` gets an input delay of 0 from the mean clock arrival during repair. The 34 clock gates that synthesis inferred also take ``scan_en`` as their test enable, since a tied-low one stops its registers' clock in shift.
   * - 2
     - clocks
     - A bank's clock pin put up to 27 um of wire on a BUFx4 leaf, and 53 clock pins on that leaf reached 89 ps of slew at TT (limit 60).
     - Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the parent of the nearest leaf.
   * - 3
     - none
     -
     -

.. code-block:: text

   run 1  fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   run 1  fail hold/shift/FF: -0.006117 ns (at least 0), scan_en to u_encoder.u_hold_slots.g_slot[2].g_quad[1].stored[62]$_SDFF_PP0_/SE
   run 1  fail registers: 5 of 3436 registers' next states differ from the synthesised netlist: u_encoder.resume_block[0], ...
   run 2  fail slew/func/TT: 88.981 ps (at most 60), u_slice_in.input_entry[0]$_SDFF_PP0_/CLK; 53 of 3436 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3
   * - setup slack ps
     - +11.5
     - +21.1
     - +14.0
   * - hold slack ps
     - -6.1
     - +11.9
     - +11.4
   * - worst clock pin slew at TT ps
     - within 60
     - 89.0
     - within 60
   * - cell area um2
     - 2,236
     - 2,219
     - 2,195
   * - power mW
     - 24.8
     - 24.7
     - 24.7

The third run passed every check (``SIGNOFF PASS rop_slice: 27 passed``). Its main lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   setup_slack_ns=0.014014 (func SS)   hold_slack_ns=0.011425 (FF)   clock_skew_ns=0.018   clock_latency_ns=0.167
   clock_slew_ps=34.9   port_skew_ns=0.011   ir_drop_pct=0.37   utilisation_pct=52.6   router_violations=0

Paths into and out of the SRAMs rest on their typical-only timing view and are estimates. Not checked here: a scan shift simulation through the chains, which the sign-off command does not trace, and flat timing with the top.
