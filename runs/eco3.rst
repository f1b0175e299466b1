ECO 3: fabric reset across the configuration crossing
=====================================================

ECO 3 makes the ``gpu_clk`` side stop taking descriptors after a fabric reset until software sets ``CTRL.enable`` again, as the Interface chapter (Clocks and resets) states. It is made on the routed top of 1.4 (release 1.6) and was made on the routed top of 1.5, the 1.1 GHz grade, as release 1.7, which is withdrawn (below). The slices are those of 1.4 and 1.5.

Failures on the 1.1 RTL
-----------------------

Two cases failed on the RTL of every release from 1.0 to 1.5. Both come from ``cfg_cdc``.

- Held fabric reset. ``config_load`` takes the registered ``fab_rst_n``, so no copy is sent while the fabric side is in reset, and nothing else tells the ``gpu_clk`` side about the reset. Its shadows keep ``cfg_enable`` at 1, and ``tile_seq`` keeps raising ``bin_tile_ready``. With ``fab_rst_n`` held low for 64 ``fab_clk`` and 1,200 ``gpu_clk`` cycles, four descriptors were taken, the last 627 ``gpu_clk`` cycles after the reset was first sampled, each written with the bases from before the reset while every register read its reset value.
- Both resets at their minimum length (finding E4). At the ``fab_clk`` edge that first samples ``fab_rst_n`` low, the registered reset is still high, so a copy can load there from the registers as they stood before the reset. When that edge falls after the ``gpu_clk`` side has left its own reset, the request looks new, the copy is taken with ``CTRL.enable`` at 1 and a waiting descriptor is taken about 5 ns later. At 1.0 ns this needs ``fab_rst_n`` asserted just after its own edge, with ``gpu_rst_n`` still low.

The new runs of the testbench (below) fail on the 1.1 RTL (``make eco3-before-bench``, the simulator, 1.0 ns):

.. code-block:: text

   FAIL +test=reset_fab_held (0.7 s, exit 1, build/sim/eco3-before/test=reset_fab_held.log): BENCH FAIL 4 checks failed
   FAIL +test=reset_both_sweep (1.1 s, exit 1, build/sim/eco3-before/test=reset_both_sweep.log): BENCH FAIL 8 checks failed
   FAIL +test=reset_fab (1.1 s, exit 1, build/sim/eco3-before/test=reset_fab.log): BENCH FAIL 4 checks failed
   FAIL +test=reset_both (1.6 s, exit 1, build/sim/eco3-before/test=reset_both.log): BENCH FAIL 8 checks failed
   FAIL +test=handshake_errata (3.2 s, exit 1, build/sim/eco3-before/test=handshake_errata.log): BENCH FAIL 40 checks failed
   BENCH FAIL reset_fab_held: 4 descriptors taken while fab_rst_n was low, the last 627 gpu cycles after the reset was sampled, later than five gpu_clk periods (edge 2226, 2226250)
   NOTE reset_both_sweep: descriptor taken before CTRL.enable was set in 4 of 16 steps: ....XX......XX..
   BENCH FAIL reset_both_sweep: descriptor (54,13) taken 6 gpu cycles after the release of gpu_rst_n and 5 after fab_rst_n was first sampled low, before CTRL.enable was set (step 4) (edge 2771, 2771250)
   BENCH FAIL enable_reset_fab: descriptor (5,3) offered 0 gpu cycles after a fabric reset was taken 7 gpu cycles after fab_rst_n was first sampled low, before CTRL.enable was set again (phase 0) (edge 110, 110500)

Fix
---

``eco/rtl-eco3.patch``, applied after the patch of 1.1, changes ``cfg_cdc``, ``tile_seq`` and the top's wiring:

- ``config_load`` also takes the ``fab_rst_n`` port, so no copy loads at an edge that samples the fabric reset low.
- A ``rop_sync`` carries the fabric side's registered reset into ``gpu_clk``.
- A new flip-flop, ``config_current``, is cleared while the synchronizer reads the reset (and by ``gpu_rst_n``) and set by the next copy taken. ``bin_tile_ready`` also takes it. A copy taken before or during a fabric reset therefore starts no tile, and the first copy taken after it carries the registers' reset values.

From the ``fab_clk`` edge that first samples the reset, the register copy of the reset changes after that edge, the synchronizer reads it at the second ``gpu_clk`` edge at the latest (the third if its first stage misses the first edge), ``config_current`` falls one edge later and ``bin_tile_ready`` one edge after that, so the last descriptor can be taken at most five ``gpu_clk`` periods after the ``fab_clk`` edge. The bound needs the registered fabric reset to stay low for at least one ``gpu_clk`` period, which the minimum reset of two ``fab_clk`` edges gives for any ``fab_clk`` period longer than one ``gpu_clk`` period.

The ECO
-------

A synthesis of the patched RTL maps unrelated logic anew: against the netlist of 1.1 it gives 60 cells removed, 100 added and 21 pins moved, most of them comparators of ``u_tile_seq`` and ``u_write_packer`` that the change does not touch. The functional patch is therefore written by hand against the netlist of 1.1, from which both tops were laid out (``eco/eco3-edits.txt``). The sign-off configuration proves the result equal to the synthesis of the patched RTL (equiv) and to the patched RTL (rtl).

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - copy load with the ``fab_rst_n`` port, to the holding register's clock gate and the pending error clear
     - AND2
   * - ``config_req`` next state with the port term
     - INV, OA21
   * - synchronizer of the fabric reset, reset by ``gpu_rst_n``
     - two flip-flops, two NOR2
   * - ``config_current``
     - scan flip-flop, AOI211, INV
   * - ``bin_tile_ready`` next state
     - AND4 in place of the AND3 ``_41253_`` (1.6), AND3 in place of the AND2 ``remap36217`` that the repair of 1.5 put there (``eco/eco3-g11-edits.txt``)

The ECO script (``flow/eco/apply.tcl``, ``make eco3-layout`` and ``make g11-eco3-layout``) places the new cells in free sites beside the cells that they connect to, with every other cell locked, and routes only the touched nets again, as ECO 1 did. The spares of 1.2 are not used: the block has no masks yet, and a placed cell keeps the name that equivalence and the crossing check find it by. Three steps are new:

- A new register takes the clock net of a named register of the same clock, ``u_cfg_cdc.config_ack``, instead of the tree's root, so that it adds a sink to an existing leaf.
- A new register that scan reaches becomes its scan twin and joins the chain just ahead of that register, on the same clock net. The script writes the layout's scan report again with it. The synchronizer's flip-flops stay out of the chains, as every ``*_sync.*`` flip-flop of the top does.
- A port is taken after its buffers, where its net first fans out, so the port keeps its buffers as its only loads. ``fab_rst_n`` passes a hold buffer and its input buffer.

ECO 1 uses none of these steps. In the release clone of b58f8a9, the script of 894cbc6 and the changed one made ECO 1 on the same routed 1.0 top with equal change lists, and the DEF files of their two databases are equal byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.6 (on 1.4)
     - 1.7 (on 1.5)
   * - cells added, removed
     - 11, 1
     - 11, 1
   * - nets routed again (script, sign-off frozen check)
     - 24, 26
     - 23, 23
   * - fillers taken out
     - 17
     - 14
   * - router markers
     - 76, those of the notch pins
     - 76, those of the notch pins

Testbench
---------

``eco/tb-eco3.patch`` adds two runs to the 1.1 testbench, ``reset_fab_held`` and ``reset_both_sweep``, and appends each to the run of its family (``reset_fab`` and ``reset_both``), because the sign-off bench holds its limit of twelve runs.

- ``reset_fab_held`` runs two tiles, then holds ``fab_rst_n`` low for 64 ``fab_clk`` and 1,200 ``gpu_clk`` cycles with four descriptors offered from the first edge that samples it. A take more than five ``gpu_clk`` periods after that edge fails. After the release nothing may be taken for 128 ``fab_clk`` cycles and the registers must read their reset values. Then the configuration is written again, and every tile must complete against the reference model.
- ``reset_both_sweep`` takes 16 steps. Each asserts ``gpu_rst_n`` just after a ``gpu_clk`` edge G for two edges and ``fab_rst_n`` just after its own edge F, with G+4T-Tf <= F < G+2T, for two edges, with a descriptor offered from the ``gpu_clk`` release on. No take is allowed for 80 ``fab_clk`` cycles, and then ``CTRL.enable`` is written and the held tile must start.

The run ``handshake_errata`` of the 1.1 testbench required, in its parts ``enable_reset_fab`` and ``enable_reset_both``, that some descriptors offered after a fabric reset be taken under the copy from before it, as a guard that its sweep reached both sides of the next copy. The amended Interface chapter forbids those takes, so the guard could not pass on a correct design. The patch keeps the sweep's stimulus, fails any take later than the bound before ``CTRL.enable`` is written again, checks at every offset that the waiting offer still stands, and at the end of each phase writes ``CTRL.enable`` again and requires the waiting descriptor to be taken and its tile to complete. On the 1.1 RTL the changed part fails 40 times (above).

Results
-------

The working build laid out every level again from an empty cache at 4f0e344 and the commits after it, with the flow files of 1.4 and 1.5 unchanged. A whole run of ``dione_rop-eco3`` with the first form of the testbench patch failed only ``handshake_errata`` (bench, gatesim, mutants and coverage through it), ``levels``, because the slice had not yet been judged in that build, and ``record``. Every other check passed, among them equiv, rtl, crossings (the new synchronizer listed in the configuration), frozen (placement with one change and the clock tree with three, as excepted), slack, clocks, electrical, routing, DRC on the default sample (497 of the die's 2,484 windows, every window that holds a new cell among them) and LVS. With the second form of the patch the function checks passed: bench 16 of 16, coverage 99.9% of lines and 99.2% of branches, gatesim 24 of 24, and mutants 27 of 30 and 20 of 20. One survivor could be reached, ``u_cfg_cdc.fab_err_resp[0]`` held at 0, because the first failed response that ``ERROR`` showed in every run was SLVERR in Verilator. ``axi_stress`` now forces a DECERR on the tile after ``err_clear`` and reads ``ERROR`` back as 0x00030707, and fails on a copy of the RTL with that bit held at 0 in both simulators. The other two survivors are the two of 1.1 that cannot be reached (Verification chapter).

After whole runs of ``rop_slice-r14`` and ``rop_slice-g11`` (both ``SIGNOFF PASS ...: 30 passed``), partial runs with ``--record`` wrote the figures of both ECO configurations into ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4
     - 1.6
     - 1.5
     - 1.7
   * - setup, worst corner and mode
     - +36.8 ps
     - +36.8 ps
     - +4.1 ps
     - +4.2 ps
   * - hold, worst corner and mode
     - +10.8 ps
     - +5.6 ps
     - +9.3 ps
     - +9.3 ps
   * - cell area
     - 5,607.2 um2
     - 5,608.8 um2
     - 5,886.4 um2
     - 5,887.9 um2
   * - power (SS), the slices included
     - 205.888 mW
     - 205.892 mW
     - 217.942 mW
     - 217.947 mW
   * - wire length
     - 553,850 um
     - 554,133 um
     - 547,948 um
     - 548,205 um

The 1.6 top's worst hold is now the new synchronizer's second stage at FF (+5.6 ps): its reset term comes from ``u_cfg_cdc.gpu_rst_n``, which sits on the port branch and is clocked about 50 ps before ``config_ack``'s leaf, whose net the new flip-flops share. The 1.7 top's worst hold is still a path of 1.5.

The project's own checks (``make eco3-checks``, ``make g11-eco3-checks``):

.. code-block:: text

   1.6  flat setup +36.4 ps at SS, hold +7.3 ps at FF (u_cfg_cdc.gpu_rst_n -> u_fab_rst_sync.q), skew 86.8 / 77.7 ps
        SCAN SHIFT PASS (both levels), RESET X PASS, SPARES PASS, BUMPS PASS, HOLD BUFFERS PASS dione_rop: 739 of at most 1500
   1.7  flat setup -28.9 ps at SS on scan_out[2], 14 ends; skew 96.3 ps at SS (FAIL against 90), 81.5 ps at FF
        SCAN SHIFT PASS, RESET X PASS, SPARES PASS, BUMPS PASS, HOLD BUFFERS PASS dione_rop: 1379 of at most 1500

The scan shift simulation passes through the chain that now holds ``config_current``, with the layout's scan report written again by the ECO script (chain 4, 8,316 flip-flops). ``make eco3-handoff`` and ``make g11-eco3-handoff`` wrote the views of 1.6 and 1.7 in the working build at 6b32289, in about 3 minutes each. Every SDC readback printed no warning (``dione_rop``: 2 clocks, 231 inputs, 267 outputs, six port-form files each), and both scan descriptions passed (``scan description: PASS dione_rop, 6 chains, 36093 flip-flops as flushed``).


The flat setup of the 1.7 top, and its withdrawal
-------------------------------------------------

The project's flat timing check gives the 1.5 top -16.3 ps at SS in the functional mode on ``scan_out[2]`` with 13 ends missing, and the same top with ECO 3 -28.9 ps on the same path with 14 (both run again in the working build at 6df3cb7 on the layouts of b58f8a9, which equal those of the clean clone byte for byte). The two reports of that path, set side by side, differ only in the capture side:

.. code-block:: text

                                          1.5 top      1.5 top + ECO 3
   launch clock, gpu_clk to the CLK pin   483.7 ps     483.7 ps   (same 13 stages, each delay equal)
   data, QN to scan_out[2]                359.8 ps     359.8 ps   (same 10 stages, each delay equal)
   data arrival                           843.5 ps     843.5 ps
   capture: port budget's reference pin   u_slice5/...g_quad[0].stored[91]   u_write_packer.beat_data[114]
   its clock arrival (909 ps edge)        1,334.6 ps   1,334.4 ps
   clock reconvergence pessimism credit   +22.6 ps     +10.1 ps
   uncertainty, output delay              -30, -500    -30, -500
   required                               827.2 ps     814.6 ps
   slack                                  -16.3 ps     -28.9 ps

Each run read the slice's extraction of 1.5 and its own top's extraction (``6_final.spef`` of the variants ``g11s`` and ``g11e3``). No delay of the launching clock or of the data path moved. The output budget of ``scan_out`` counts from the register that the sign-off command's SDC helper finds nearest the mean clock arrival (``at_mean_arrival``), and the credit of reconvergence pessimism is the clock path that the launching register of slice 7 shares with that register. In 1.5 the reference lay in slice 5, whose clock passes the trunk buffers of slices 4 and 5 as slice 7's does; with ECO 3 it lies in the write packer, in the corner, whose clock shares only the root. ``make g11-eco3-reference`` (``scripts/reference_pin.tcl``, at SS, functional mode) gives why the reference moved:

.. code-block:: text

                                              1.5 top        1.5 top + ECO 3
   gpu_clk registers                          35,839         35,842   (the three new flip-flops)
   mean clock arrival                         458.7176 ps    458.7223 ps
   u_slice5/...g_quad[0].stored[91]           458.7171 ps, 0.0005 ps off, rank 1   458.7171 ps, 0.0052 ps off, rank 8
   u_write_packer.beat_data[114]              458.7085 ps, 0.0090 ps off, rank 19  458.7222 ps, 0.0000 ps off, rank 1

The three new flip-flops on ``config_ack``'s clock net moved the mean by 0.005 ps and the write packer register's arrival by 0.014 ps, and the ten nearest registers of either top lie within 0.005 ps of the mean, so the nearest one changed, and with it the credit of every port path whose launching clock shares more with one reference than with the other. The fourteenth end, ``scan_out[1]`` (-17.1 ps), moved the same way. The change is in the reference that the budgets count from, not in a delay of the layout; without the credit the ``scan_out[2]`` path would miss by 38.9 ps on the 1.5 top and 39.0 ps with ECO 3.

A mend must keep 1.7 at the figures of 1.5 or better. The reference is chosen by the sign-off command's helper, which the project does not change, and any cell that an ECO adds to the clock tree can move it, so the only mend open to the layout would be one that chose the place of the new flip-flops for the reference it gives, which would not mend the path. The fix of the path itself is the stronger slice tap of ``runs/g11.rst``, a new layout of the 1.5 top, which is not made. Release 1.7 is therefore withdrawn: ``make signoff``, ``make handoff`` and CI no longer build or judge it from 30b509e on, and the 1.1 GHz grade's release is 1.5, which lacks the repair of ECO 3 and needs the binner measure of the Integration notes (Resets). Its rules (``make g11-eco3-views``, ``g11-eco3-checks``, ``g11-eco3-handoff``, ``signoff/dione_rop-g11-eco3.toml``, ``eco/eco3-g11-edits.txt``) stay in the tree, and ``make signoff`` and CI last ran them at 10da9c0.

Not checked
-----------

- The testbench's weaknesses in the new runs are listed in the Verification chapter (Known weaknesses).
- The synchronizer's first stage resolves in zero time in simulation. The bound allows one further ``gpu_clk`` edge for it.
- Gate-level simulation with delays was not run.
