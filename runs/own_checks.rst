Own checks on the routed layouts
================================

The project's own checks ran with ``make -k checks`` on the routed slice's hand-off views (layout of dbe831f) and on the routed top of e4ec406, whose hold repair keeps 35 ps, with its views and extraction. Every check read the final files: the netlist, DEF and SPEF of each level and the scan report of each level's flow. The top is timed flat, with each of the eight slices given the slice's own netlist and SPEF under its instance path. The whole run took 80 s.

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
     - 3,944 of 42,951 cells, 9.2%
     - 32%
     - pass
   * - SLVT share
     - rop_slice
     - 33 of 11,948 cells, 0.3%
     - 32%
     - pass
   * - SLVT share
     - die
     - 4,208 of 138,535 cells, 3.0%
     - 32%
     - pass
   * - utilization at the scan netlist
     - rop_slice
     - 49.8% of a 75.384 x 91.530 um core (49.3% one 0.768 um step wider, 50.3% one narrower)
     - 50% within one outline grid step
     - pass
   * - utilization routed
     - rop_slice
     - 52.6%
     - reported only
     -
   * - channels
     - dione_rop
     - six channels, each 10.752 um
     - 12 um
     - pass
   * - skew and insertion, slow
     - die, gpu_clk
     - 35,807 flip-flops, insertion 441.2 to 525.9 ps, skew 84.7 ps
     - 100 ps, 600 ps
     - pass
   * - skew and insertion, fast
     - die, gpu_clk
     - insertion 240.0 to 313.2 ps, skew 73.2 ps
     - 100 ps, 600 ps
     - pass
   * - skew and insertion, slow and fast
     - die, fab_clk
     - 293 flip-flops, skew 8.8 and 9.0 ps, insertion at most 144.7 ps
     - 100 ps, 600 ps
     - pass
   * - flat timing, slow, func
     - die
     - setup +19.9 ps, hold +23.3 ps
     - 0 ps
     - pass
   * - flat timing, slow, shift
     - die
     - setup +778.0 ps, hold +23.3 ps
     - 0 ps
     - pass
   * - flat timing, fast, func
     - die
     - setup +218.3 ps, hold +12.1 ps
     - 0 ps
     - pass
   * - flat timing, fast, shift
     - die
     - setup +897.7 ps, hold +12.1 ps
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
   * - rules report
     - rop_slice, dione_rop
     - no metal on reserved tracks, trunks on their layers, padding, nothing outside the outline
     - no violation
     - pass

The worst flat setup path is an input, from ``axi_awready`` to ``u_axi_wr_master.addressed[3]``. Flat, the input budgets count from the mean arrival over all flip-flops of the die, the slices' included, which lies earlier than the mean over the top's own registers that the sign-off command uses with the slices as timing models. The same path has +34.7 ps or more there.

Earlier runs
------------

The sections below record the first run of the checks (at e7298c6, on the top's views of 03:24 UTC) and its rerun on the layout of f216e84.

Hold miss at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One input path misses hold by 3.7 ps at the slow corner, in both modes::

   Startpoint: frag0_quad_x[0] (input port clocked by gpu_clk)
   Endpoint: u_distributor.g_queue[2].ring[1][36]$_SDFFE_PP0P_
   1.8  514.1 ^ u_distributor.g_queue[2].ring[1][36]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
       -3.7   slack (VIOLATED)

The input budget counts from the mean clock arrival of the registers. Flat, that mean takes in the 27,488 flip-flops of the slices, and its reference register is ``u_slice1/u_encoder.u_hold_slots.g_slot[1].g_quad[2].stored[102]``, with an early arrival of 427.6 ps. The distributor register captures at 514.1 ps, late on the inside corner's branch. The sign-off command times the top with the slice as a timing model, so its mean holds only the top's own registers. On the same layout its slow corner gives this path +15.4 ps, with ``u_distributor.g_queue[2].ring[2][1]`` as the reference. The two differ only in which registers make up the mean. The layout has not been changed for it.

Faults in the checks
~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~

- ``make signoff`` was not run whole, because the top's own sign-off was running on the same machine. ``make -n signoff`` was checked. A dry run of its first version started the slice's sign-off (``SIGNOFF PASS rop_slice: 28 passed``, 03:32 to 03:49 UTC), because the line that called make also held the sign-off runs. The checks are now called through a variable, so that make -n only prints that line.
- The clock slew check judges nothing, because neither mode's constraints set ``set_max_transition -clock_path``.
- Skew is taken from the late arrival at both ends. The 32 SRAM clock pins (499.5 to 527.9 ps at slow) are reported and not judged.
- The reset check runs on RTL only.

Rerun on the last top layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
