reset_both at the 1.1 GHz period
================================

The run ``reset_both`` fails in the simulator at ``+period_ns=0.909``, on the 1.1 RTL and testbench (``eco/dione_rop-g11.json``) and on the 1.0 RTL and testbench (``designs/rop_slice-g11.json``), with the same two lines. Every run passes at 1.0 ns. The failing part is the second loop of the run: 16 steps, each with a descriptor waiting behind an open tile, both resets at their minimum length (``reset_both(2, 2)``), and 300 ``gpu_clk`` cycles in which no tile may start, because ``CTRL.enable`` has not been written since the fabric reset.

.. code-block:: text

   BENCH FAIL reset_both: descriptor taken while CTRL.enable is 0 (edge 20654, 18795595)
   BENCH FAIL reset_both: 1 tiles started after both resets before CTRL.enable was set (edge 20954, 19068595)

The failing step is step 14, with descriptor (54,8). Note that ``+period_ns=0.909`` gives a half period of 0.4545 ns, which the 1 ps precision rounds to 0.455 ns, so the testbench clock runs at 0.910 ns. The times below are at that period.

Trace
-----

The trace comes from a scratch copy of the 1.1 sources with a bound monitor, and it is not kept. Each line holds the values just before the edge. The port columns are ``gpu_rst_n`` and ``fab_rst_n``, and the reset columns are the copies that ``cfg_cdc`` registers from them. ``enable`` is ``CTRL.enable`` in the register, ``hold`` is its bit in the holding register, ``sync`` is the request synchronizer of the ``gpu_clk`` side (first stage, then output), and the last two columns are ``bin_tile_valid`` and ``bin_tile_ready``.

.. code-block:: text

   time ns   edge  ports | fab: reset enable load req hold | gpu: reset sync ack take cfg_enable | valid ready
   18787.405 gpu   1 1   |      1     1      0    0   1    |      1     00   0   0    1          | 1     0
   18788.315 gpu   0 1   |      1     1      0    0   1    |      1     00   0   0    1          | 1     0
   18788.750 fab   0 1   |      1     1      0    0   1    |      0     00   0   0    1          | 0     0
   18789.225 gpu   0 0   |      1     1      1    0   1    |      0     00   0   0    1          | 0     0
   18790.135 gpu   1 0   |      1     1      1    0   1    |      0     11   1   0    0          | 0     0
   18791.045 gpu   1 0   |      1     1      1    0   1    |      1     11   1   0    0          | 1     0
   18791.250 fab   1 0   |      1     1      1    0   1    |      1     01   1   0    0          | 1     0
   18791.955 gpu   1 0   |      0     1      0    1   1    |      1     01   1   0    0          | 1     0
   18792.865 gpu   1 0   |      0     1      0    1   1    |      1     10   1   0    0          | 1     0
   18793.750 fab   1 0   |      0     1      0    1   1    |      1     11   0   1    0          | 1     0
   18793.775 gpu   1 1   |      0     0      0    0   1    |      1     11   0   1    0          | 1     0
   18794.685 gpu   1 1   |      0     0      0    0   1    |      1     01   1   0    1          | 1     0
   18795.595 gpu   1 1   |      0     0      0    0   1    |      1     00   1   0    1          | 1     1

``gpu_rst_n`` is asserted after the edge at 18,787.405 ns and sampled low at 18,788.315 and 18,789.225 ns. The release edge is 18,790.135 ns, and the ``gpu_clk`` side runs from 18,791.045 ns. ``fab_rst_n`` is asserted after the edge at 18,788.750 ns, while ``gpu_rst_n`` is still low, and is first sampled low at 18,791.250 ns.

Cause
-----

The copy sender in ``cfg_cdc`` loads on ``config_load``, which takes the registered fabric reset. At the first ``fab_clk`` edge at which ``fab_rst_n`` is sampled low (18,791.250 ns), the registered reset is still high and the previous copy has ended, so the sender loads the holding register from the registers as they stood before the reset, with ``CTRL.enable`` at 1, and raises ``config_req``. The registers and ``config_req`` are cleared one edge later (18,793.750 ns).

The request synchronizer and acknowledge of the ``gpu_clk`` side reset to 1, so that a request standing across the reset is ignored. Here the first sample after the reset (18,791.045 ns) found ``config_req`` low, so the request raised 205 ps later looked new. It was taken at 18,793.775 ns and loaded ``cfg_enable`` with 1. ``bin_tile_ready`` rose one cycle after the load, as ECO 1 requires, and the descriptor was taken at 18,795.595 ns. The tile then ran with the configuration from before the fabric reset.

A stale copy is therefore taken exactly when a copy load falls on the first edge at which ``fab_rst_n`` is sampled low (P1) and P1 is not earlier than the first normal ``gpu_clk`` edge after the release (G4). Coincident edges count, because G4 then samples ``config_req`` before it rises. The handshake loads a copy every 7 or 8 ``fab_clk`` cycles.

Reset length and clock phase
----------------------------

``reset_both`` asserts each reset at the next rising edge of its own clock and holds it for two edges, the minimum that the Interface chapter (Clocks and resets) gives. Counted from the ``gpu_clk`` edge T at which the task starts, G4 is T plus five ``gpu_clk`` periods, and P1 lies between T + 2.5 ns and T + 5.0 ns. At 1.0 ns both bounds are 5.0 ns, and the failure needs the two edges to coincide. The testbench never has coincident edges at 1.0 ns, because ``fab_clk`` edges always fall 0.25 or 0.75 ns after a ``gpu_clk`` edge (see Testbench notes). At a shorter period the ``gpu_clk`` side restarts first, and the window for the ``fab_clk`` edge after T is the last part of a ``fab_clk`` period:

.. list-table::
   :header-rows: 1

   * - period
     - G4 after T
     - window for the ``fab_clk`` edge after T
   * - 0.900 ns
     - 4.50 ns
     - 500 ps
   * - 0.910 ns
     - 4.55 ns
     - 450 ps
   * - 0.950 ns
     - 4.75 ns
     - 250 ps
   * - 0.980 ns
     - 4.90 ns
     - 100 ps
   * - 1.000 ns
     - 5.00 ns
     - none

The length of ``gpu_rst_n`` matters and the length of ``fab_rst_n`` does not, because only its first sampled edge counts. With the second loop changed in a scratch copy, ``reset_both`` at 0.910 ns and seeds 1 to 10 gave:

.. list-table::
   :header-rows: 1

   * - ``gpu_rst_n`` edges
     - ``fab_rst_n`` edges
     - failing seeds
   * - 2
     - 2
     - 4 of 10
   * - 2
     - 4
     - 4 of 10
   * - 3
     - 2
     - 0 of 10
   * - 3
     - 4
     - 0 of 10

A third edge of ``gpu_rst_n`` puts G4 at T + 5.46 ns, past every P1 of this stimulus. It does not close the hazard in general. A scratch sweep of the second loop with fixed fragments, 48 steps of one cycle each, asserted ``fab_rst_n`` between clock edges at a set delay after ``gpu_rst_n``. At 1.0 ns, delays of 1.75 to 1.95 ns (both ports low together for the last 50 to 250 ps of ``gpu_rst_n``) gave a stale copy at step 17, and Verilator also at step 37. A delay of 1.5 ns gave none. At 0.910 ns, a delay of 1.25 ns gave a stale copy at step 41, and delays of 1.5 to 1.8 ns at steps 38 and 41. What counts is a fabric reset that is first sampled after the ``gpu_clk`` side has restarted, whatever the length of ``gpu_rst_n``.

Verdict
-------

This is behaviour of the RTL (a). The stimulus keeps to the Interface chapter: each reset at its minimum length and released on an edge of its own clock, and both ports low together from 18,788.750 to 18,789.225 ns, where ``gpu_clk`` sampled its reset low for the second time. The chapter states that when both are asserted, the ``gpu_clk`` side takes no copy made before the fabric reset and no tile starts until software sets ``CTRL.enable``. The copy taken carried the registers from before the fabric reset, and a tile started. The 1.1 testbench judges overlap the same way in ``enable_reset_both``, from the port edges. The hazard is in ``cfg_cdc``, which ECO 1 did not change, so release 1.0 and 1.1 hold it as well. At 1.0 ns the testbench only fails to reach it.

It is not a testbench fault (b). The check applies the chapter's rule from the moment of assertion, and the stimulus is legal at any period. The period decides only whether this stimulus reaches the window. It is not a simulator difference (c). Every signal in the trace is 0 or 1, and Verilator, built with the sign-off bench's command line, fails the same way:

.. code-block:: text

   BENCH FAIL reset_both: descriptor taken while CTRL.enable is 0 (edge 13308, 12110735)

That line is from ``+seed=2`` at 0.909 ns (Verilator stops at the first ``$error``). The sign-off bench passed at 0.909 ns because Verilator's ``$urandom`` gives other waits in the first loop and other fragments, so its 16 steps met the window only without a load on P1. In the fixed-fragment sweep at the edge-aligned stimulus, both simulators took a stale copy in exactly the steps with a load on P1 and P1 at or after G4:

.. list-table::
   :header-rows: 1

   * - period
     - steps with P1 at or after G4, simulator / Verilator
     - with a load on P1
     - stale copies taken
   * - 0.900 ns
     - 14 / 12
     - 3 / 1
     - 3 / 1
   * - 0.910 ns
     - 7 / 7
     - 2 / 2
     - 2 / 2
   * - 0.950 ns
     - 3 / 3
     - 0 / 0
     - 0 / 0
   * - 0.980 ns
     - 2 / 2
     - 0 / 0
     - 0 / 0
   * - 1.000 ns
     - 0 / 0
     - 0 / 0
     - 0 / 0

The counts differ at 0.9 ns only because steps 36 to 47 began one ``gpu_clk`` cycle apart in the two simulators. Where a step began at the same edge in both, its outcome agreed.

Fix
---

The copy sender must not load at the first edge at which ``fab_rst_n`` is sampled low. In ``cfg_cdc`` its load enable should also take the unregistered reset, as the address phase of ``ahb_cfg`` already does:

.. code-block:: systemverilog

   assign config_load = fab_rst_in_n & fab_rst_n & !config_req & !config_ack_fab;

Any copy made before the fabric reset is then loaded before ``fab_rst_n`` falls. When both ports are low together, that is before ``gpu_rst_n`` rises and so before G4. The ``gpu_clk`` side then sees the request as one standing across its reset, or sees it end, and the next load falls after the fabric reset has been sampled. This holds at any ratio of the clocks. A longer minimum for ``gpu_rst_n`` in the Interface chapter would hide the failure in this run but not with a fabric reset asserted between edges. The change has not been made. Release 1.5 is the RTL of 1.1, so the change needs an ECO with its patch in ``eco/`` and its own sign-off configuration.

The change was tried in a scratch copy of the 1.1 RTL only. All twelve runs of the 1.1 testbench passed in the simulator at 0.909 and 1.0 ns, and neither sweep took a stale copy at 0.910 or 1.0 ns in either simulator. ``reset_both`` at seeds 1 to 10 gave these failing seeds:

.. list-table::
   :header-rows: 1

   * - period
     - 1.1 RTL, simulator
     - 1.1 RTL, Verilator
     - with the change, simulator
     - with the change, Verilator
   * - 0.900 ns
     - 5
     - 9
     - 0
     - 0
   * - 0.909 ns
     - 4
     - 5
     - 0
     - 0
   * - 0.950 ns
     - 0
     - 0
     - 0
     - 0
   * - 0.980 ns
     - 0
     - 0
     - 0
     - 0
   * - 1.000 ns
     - 0
     - 0
     - 0
     - 0

Every failure in the first two columns is one of the two lines above.

Testbench notes
---------------

- ``fab_phase`` is never applied. The clock's ``initial`` block reads it at time 0 before the run selection sets it, in both simulators, so the first rising edge of ``fab_clk`` is at 1.25 ns in every run. The phase between the clocks therefore follows from the period alone.
- ``reset_fab`` asserts ``fab_rst_n`` on a ``fab_clk`` edge, so no run asserts it between edges, which is how the hazard shows at 1.0 ns.
- Verilator releases the power-up ``gpu_rst_n`` one ``gpu_clk`` cycle earlier than the simulator, and its ``$urandom`` stream differs, so the same seed gives other waits in the two simulators.

Not checked
-----------

- The RTL change was run only in scratch copies of the 1.1 RTL in simulation. It was not synthesized, proved equivalent, laid out or signed off, and its timing from the ``fab_rst_n`` port to the clock gate of the holding register is not known.
- The sign-off command was not run. Verilator was built in a scratch folder with the command line of the sign-off bench of ``rop_slice-g11``, on the 1.1 sources.
- The 1.0 RTL and testbench were run at 0.910 ns only. They fail at the same edges as 1.1, and a short trace shows the same load at 18,791.250 ns. They were not swept.
- Gate-level simulation and the four-state reset check were not run.
