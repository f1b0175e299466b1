Own checks on the routed layouts
================================

The project's own checks ran with ``make -k checks`` at commit e7298c6, on the routed slice's hand-off views (written at 02:27 UTC) and on the routed top's views and extraction (written at 03:24 UTC). Every check read the final files: the netlist, DEF and SPEF of each level and the scan report of each level's flow. The top is timed flat, with each of the eight slices given the slice's own netlist and SPEF under its instance path.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - level
     - figure
     - limit
     - result
   * - reset X (RTL, four-state)
     - rop_slice, dione_rop
     - no control output unknown after a 2-edge reset
     - none unknown
     - pass
   * - SLVT share
     - dione_rop
     - 3,639 of 33,979 cells, 10.7%
     - 32%
     - pass
   * - SLVT share
     - rop_slice
     - 33 of 11,948 cells, 0.3%
     - 32%
     - pass
   * - SLVT share
     - die
     - 3,903 of 129,563 cells, 3.0%
     - 32%
     - pass
   * - utilization
     - rop_slice
     - 52.6% of a 75.384 x 91.530 um core
     - 50%, 45 to 55% allowed
     - pass
   * - channels
     - dione_rop
     - six channels, each 10.752 um
     - 12 um
     - pass
   * - skew and insertion, slow
     - die, gpu_clk
     - 35,807 flip-flops, insertion 462.3 to 559.8 ps, skew 97.6 ps
     - 100 ps, 600 ps
     - pass
   * - skew and insertion, fast
     - die, gpu_clk
     - insertion 241.0 to 312.3 ps, skew 71.3 ps
     - 100 ps, 600 ps
     - pass
   * - skew and insertion, slow and fast
     - die, fab_clk
     - 293 flip-flops, skew 6.1 and 7.5 ps, insertion at most 163.7 ps
     - 100 ps, 600 ps
     - pass
   * - flat timing, slow, func
     - die
     - setup +31.8 ps, hold -3.7 ps (1 endpoint)
     - 0 ps
     - FAIL
   * - flat timing, slow, shift
     - die
     - setup +780.0 ps, hold -3.7 ps (1 endpoint)
     - 0 ps
     - FAIL
   * - flat timing, fast, func
     - die
     - setup +226.2 ps, hold +6.7 ps
     - 0 ps
     - pass
   * - flat timing, fast, shift
     - die
     - setup +897.5 ps, hold +6.7 ps
     - 0 ps
     - pass
   * - clock slew
     - both
     - the constraints set no clock-path slew limit
     - none given
     - not applicable
   * - scan shift
     - rop_slice
     - four chains of 859 flip-flops, each inverting
     - every bit
     - pass
   * - scan shift
     - dione_rop
     - chains 0 to 3 of 6,872 flip-flops through the eight slices, chain 4 of 8,315 and chain 5 of 289
     - every bit
     - pass

The worst setup path runs inside a slice, from ``u_slice3/u_tag_array.look_first_write[3]`` to ``u_slice3/u_bank_merge.g_bank[0].last_data[8]``.

Hold miss at the slow corner
----------------------------

One input path misses hold by 3.7 ps at the slow corner, in both modes::

   Startpoint: frag0_quad_x[0] (input port clocked by gpu_clk)
   Endpoint: u_distributor.g_queue[2].ring[1][36]$_SDFFE_PP0P_
   1.8  514.1 ^ u_distributor.g_queue[2].ring[1][36]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
       -3.7   slack (VIOLATED)

The input budget counts from the mean clock arrival of the registers. Flat, that mean takes in the 27,488 flip-flops of the slices, and its reference register is ``u_slice1/u_encoder.u_hold_slots.g_slot[1].g_quad[2].stored[102]``, with an early arrival of 427.6 ps. The distributor register captures at 514.1 ps, late on the inside corner's branch. The sign-off command times the top with the slice as a timing model, so its mean holds only the top's own registers. On the same layout its slow corner gives this path +15.4 ps, with ``u_distributor.g_queue[2].ring[2][1]`` as the reference. The two differ only in which registers make up the mean. The layout has not been changed for it.

Faults in the checks
--------------------

The checks were written against placeholder paths (``build/<level>/final.v`` and the like). They now take the slice's hand-off views, the top's views, the top's extraction and each level's scan report from where the layout rules write them. ASAP7 has one set of wire RC values, so both corners read the same SPEF.

The constraints count the port budgets from the routed tree's mean clock arrival only once they are told that the tree is built. The flat session did not say so, so every port was timed against a clock with no latency. It now sets ``clock_tree_built`` before it reads the constraints, and reads the parasitics again after the constraints' output loads.

.. list-table::
   :header-rows: 1

   * - flat timing, slow, func
     - before
     - after
   * - setup
     - -399.0 ps, 228 endpoints (``scan_out[3]``)
     - +31.8 ps
   * - hold
     - -431.3 ps, 2,808 endpoints
     - -3.7 ps, 1 endpoint

The scan tracer stopped at the first SRAM (``u_bank0.u_ram: cannot split rd_out over 32 nets``), because a macro has no module in the netlist to give its bus range. Such a bus is now taken in declared order. The top's scan bench held ``scan_in[5:CHAINS]`` at 0 even with all six chains in use, which the simulator refused as a reversed part-select. That assignment now exists only when fewer chains are checked.

The flat session did not look at its own parasitic annotation, so a net that the extraction missed would have been timed without its wire. It now fails on a loaded net without parasitics. On the routed die every loaded net is annotated, and the 170 drivers without parasitics (unused full-adder outputs) have no load. The flat cases were annotated in full for this, and a new bad case drops one net of the block.

After these changes ``make checks-bad`` fails each check on its bad input.

Not run or not checked
----------------------

- ``make signoff`` was not run whole, because the top's own sign-off was running on the same machine. ``make -n signoff`` was checked. A dry run of its first version started the slice's sign-off (``SIGNOFF PASS rop_slice: 28 passed``, 03:32 to 03:49 UTC), because the line that called make also held the sign-off runs. The checks are now called through a variable, so that make -n only prints that line.
- The clock slew check judges nothing, because neither mode's constraints set ``set_max_transition -clock_path``.
- Skew is taken from the late arrival at both ends. The 32 SRAM clock pins (499.5 to 527.9 ps at slow) are reported and not judged.
- The reset check runs on RTL only.

Rerun on the last top layout
----------------------------

The top's layout changed after the run above (the clock gates' sizes and the repair's slew margin, up to f216e84). ``make check-flat-timing check-skew`` was run again at dc05bae on the top's views written at 04:38 UTC with the same slice views. The hold miss is gone.

.. list-table::
   :header-rows: 1

   * - check
     - corner, mode
     - setup ps
     - hold ps
   * - flat timing
     - slow, func
     - +27.9
     - +3.1
   * - flat timing
     - slow, shift
     - +781.5
     - +3.1
   * - flat timing
     - fast, func
     - +205.6
     - +6.6
   * - flat timing
     - fast, shift
     - +898.3
     - +6.6

.. code-block:: text

   slow: gpu_clk: 35807 flip-flops, insertion 451.8 to 526.5 ps, skew 74.8 ps (pass)
   fast: gpu_clk: 35807 flip-flops, insertion 235.9 to 300.3 ps, skew 64.3 ps (pass)

The other checks were not rerun on this layout. SLVT share, channels and scan chains depend on it only through the repair buffers and the tree, and were last run on the 03:24 views.
