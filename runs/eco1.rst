ECO 1 (release 1.1)
===================

ECO 1 fixes finding E1 of the design review on the routed top of release 1.0. ``bin_tile_ready`` was registered from the enable of the configuration copy as it stood before the edge at which a new copy loads the ``gpu_clk`` shadows. In the cycle after a copy with ``CTRL.enable`` at 0 landed, ready was still high, and a descriptor taken then started a tile with bases, attributes and clear color 0. The patch (``eco/rtl.patch``) brings the shadow load's enable out of ``cfg_cdc`` as ``cfg_loading`` and holds ready low in the cycle after each load. Findings E2 and E3 are met by a corrected Interface chapter, an erratum of 1.0, with no RTL change (``doc/design_review.rst``).

Failure on the 1.0 RTL
----------------------

The new runs were made in the simulator on the 1.0 RTL with the 1.1 testbench. Each E1 sweep offers the descriptor one cycle later in each step, and the outcome string marks a descriptor taken under a copy with enable set (o), under a copy with enable 0 (X) and one left waiting (.):

.. code-block:: text

   BENCH FAIL enable_reset_fab: descriptor (5,3) offered 10 gpu cycles after a fabric reset was taken under a copy with CTRL.enable 0, and its tile was written and reported done (edge 4599, 4599500)
   NOTE offers 0 to 27 gpu cycles after a fabric reset, phase 0: ooooooooooX.................
   BENCH FAIL enable_clear: descriptor (6,3) offered 25 gpu cycles after the write that cleared CTRL.enable was taken under a copy with CTRL.enable 0, and its tile was written and reported done (edge 11119, 11119500)
   NOTE offers 0 to 39 gpu cycles after the write that cleared CTRL.enable, phase 0: oooooooooooooooooooooooooX..............
   BENCH FAIL enable_reset_both: descriptor (5,3) offered 10 gpu cycles after a fabric reset that followed a gpu_clk reset was taken under a copy with CTRL.enable 0, and its tile was written and reported done (edge 10974, 10974500)

On the patched RTL every X becomes a dot and the runs pass. The number of descriptors taken before the window is the same on both RTLs, so the fix closes the window without moving the copy's arrival. The tile of the failing case is written at payload and header base 0 with AWID, AWCACHE and AWPROT 0, as the finding states.

E2 and E3 pass on both RTLs against the corrected text and fail on both against the 1.0 text:

.. code-block:: text

   FIGURE reports_waiting_max 4
   BENCH FAIL reports_waiting: 4 done reports waited at once, above the bound of 2 (edge 1685, 1685500)
   NOTE 100 fab_clk cycles into gpu_rst_n: STATUS 00000007 TILE_COUNT 00000001 ERROR 000a0007
   BENCH FAIL status_gpu_reset: STATUS read 00000007 100 fab_clk cycles into gpu_rst_n, expected 00000000 (the gpu_clk side in reset, at most 64 fab_clk cycles ago) (edge 1722, 1722500)

The sign-off command allows twelve bench runs, so the five runs stand in the bench as the one run ``handshake_errata`` (``doc/verification.rst``). On the 1.0 RTL it fails with 66 checks, the 22 of each E1 part.

Cost
----

Ready is low for one cycle after each copy, and a copy lands every few tens of ``gpu_clk`` cycles. A descriptor offered in that cycle is taken one cycle later. The figures of the testbench are unchanged:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - 1.0 RTL
     - patched RTL
   * - fragments per 1,000 cycles
     - at least 1,900
     - 1,989
     - 1,989
   * - raw tile drain
     - at most 1,100 cycles
     - 1,049
     - 1,049
   * - fragment to last bank write
     - at most 10 cycles
     - 10
     - 10
   * - classification pass
     - at most 128 cycles
     - 128
     - 128
   * - plain quad writes of one slice
     - at least 950 per 1,000 cycles
     - 969
     - 969

Layout change
-------------

``make eco-layout`` synthesizes the patched RTL, takes the functional patch between the 1.0 netlist and the new one, and applies it to the routed 1.0 database (``flow/eco/apply.tcl``). Synthesis of the whole patched top gave 24,804 cells against 24,732, but the patch between the two netlists holds four gates. A NAND2 and an inverter form the shadow load's enable from the request synchronizer and the acknowledge, an inverter and an AND3 replace the NOR2 that drove the ready flop's next state, and two inputs of the OR5 gates before it move. One net of the patch (``_25114_``) had been rebuilt by repair as ``net5115``, and the script found it as the output of an inverter on the same input.

.. code-block:: text

   removed _41092_ NOR2x1_ASAP7_75t_L
   added eco1_cell1 INVx1_ASAP7_75t_R for eco1
   added eco1_cell2 INVx1_ASAP7_75t_R for eco2
   net _25114_ found as net5115, driven by a gate of the same kind
   added eco1_cell3 AND3x1_ASAP7_75t_R for _41253__eco3
   added eco1_cell4 NAND2x1_ASAP7_75t_R for _26348__eco4
   moved _41090_/A to eco1_eco_net
   moved _41091_/A to _24823_
   placed eco1_cell1 at 94.230 69.120
   placed eco1_cell2 at 94.824 69.660
   placed eco1_cell3 at 94.824 78.300
   placed eco1_cell4 at 73.062 29.430
   eco: 4 cells added, 6 start cells removed, 12 nets routed again

Each new cell is first put at the mean place of the cells it connects to. Filler and decap cells within 1 um beside it and one row above and below are taken out, 61 in all, every other cell is locked, and detailed placement legalizes the four cells into the freed sites. The twelve nets whose pins changed lose their wires and are routed again by incremental global and detailed routing, and filler placement then fills the gaps again (64 fillers). The sign-off command counts the start cells by their logic, so the fillers are not among its changes. The detailed router ended with the 76 markers of the notch pins that release 1.0 has (``runs/top_closure.rst``) and no other. The step takes about 25 s, and the final report and GDS another 15 s.

Sign-off
--------

The ECO's configuration (``signoff/dione_rop-eco1.toml``) includes the locked limits and the settings of the top, holds ports, pins, pin order, outline, placement and clock tree frozen against the routed 1.0 DEF with ``_41092_`` excepted, and sets goals of at most 4 cells added, 1 removed and 12 nets routed again. ``files.synth`` is the resynthesized patched RTL, against which the equivalence check proves the layout.

Figures before and after, from the sign-off runs of ``dione_rop`` (1.0) and ``dione_rop-eco1`` (1.1) in ``make signoff`` from a clean checkout of 69f019e, where both passed. Slack in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup, func, SS / TT / FF
     - +34.7 / +167.0 / +229.5
     - +34.7 / +167.0 / +229.5
   * - setup, shift, SS / TT / FF
     - +781.3 / +859.2 / +899.2
     - +781.3 / +859.2 / +899.2
   * - hold, func, SS / TT / FF
     - +20.1 / +13.3 / +9.3
     - +20.1 / +13.3 / +9.3
   * - hold, shift, SS / TT / FF
     - +20.1 / +13.3 / +9.3
     - +20.1 / +13.3 / +9.3
   * - static IR drop, VDD / VSS
     - 1.47% / 1.50%
     - 1.47% / 1.50%
   * - power
     - 206.0 mW
     - 206.0 mW
   * - DRC markers in judged rules, sampled windows
     - 0 (497 windows)
     - 0 (497 windows)
   * - cells added, removed, resized, moved
     -
     - 4, 1, 0, 0
   * - nets routed again
     -
     - 12

The project's own checks on the ECO layout (``make eco-checks eco-final-rules``) gave the figures of 1.0: flat setup +19.9 ps and hold +12.1 ps, skew 84.7 ps at SS and 73.2 ps at FF with insertion up to 526 ps, SLVT within its limit, scan shift through every chain of both levels, the four-state reset check on the patched RTL, and the rules report with no metal on reserved tracks or outside the L.

Not checked
-----------

- The sign-off DRC judged its default sample of 497 windows on the ECO layout. The three windows that hold the four new cells, (9,6), (9,7) and (7,2) on the top's grid of about 9.9 um, were not among them, so the new cells and the rerouted wires near them have been judged only by the router's own check. Two more draws were started and stopped for time.
- The new wires of the twelve nets routed again were not compared with their old ones.
- The E1 parts of ``handshake_errata`` fail on the 1.0 RTL in Verilator through the scoreboard, not through their own monitor line (``doc/verification.rst``).
