Verification
============

The top-level testbench (``tb/dione_rop_tb.sv``) checks the block against a reference model of the whole block (``tb/model/rop_ref_pkg.sv``), both written from the Interface chapter. The model holds the pixels of each tile, applies fragments in acceptance order, classifies each block and builds the expected payload, header and bursts. The testbench drives both fragment ports, a binner, an AHB-Lite master and an AXI write slave with memory, and on each done report compares the tile's header and payload in memory with the model and checks that nothing else was written. The SRAMs run on the project's own model of ``fakeram7_256x32`` (``tb/model/fakeram7_256x32.sv``), which overwrites on write. A small probe package (``tb/model/bank_probe_pkg.sv``) records each bank access, which gives the latency and throughput figures without reaching into the design.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - content
     - figure
   * - ``workload``
     - sustained traffic over several tiles, a fully raw tile timed alone, and a 2x2 tile behind a raw one
     - ``fragments_per_kcycle``, ``encode_cycles``, ``drain_cycles``
   * - ``latency``
     - each fragment kind alone at every slice, cases R1 and R2 included
     - ``latency_cycles``
   * - ``one_slice``
     - plain single-quad writes into one slice while its encoder reads a buffer of FINE quads
     - ``slice_quads_per_kcycle``
   * - ``directed``
     - swap followed by writes into quads left COARSE and FINE two tiles earlier, back-to-back masked writes to one pixel, clear color changed between frames, rate 7, tile end with no coverage, plane blocks, full queues, fragments that write no pixel streamed on each port behind a busy slice
     -
   * - ``axi_stress``
     - random backpressure on every channel, error responses and the error record, ``wready`` held low while the next tile ends
     -
   * - ``registers``
     - every register written and read, sub-word accesses, unmapped addresses, read-only fields
     -
   * - ``reset_gpu``, ``reset_fab``, ``reset_both``
     - each reset alone in mid-traffic and in mid-burst, both together, at the minimum length, in each cycle of a configuration copy, and an access in the first cycle after each reset. Both resets together with a descriptor waiting across them, after which no tile may start before ``CTRL.enable`` is set again
     -
   * - ``random`` (two seeds)
     - coarse and fine rates, partial coverage and channel masks, both ports on the same pixels
     -

Results of ``signoff run signoff/dione_rop.toml --only lock,design,bench`` at c42a031 and of the slice's whole sign-off run at dbe831f:

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - fragments per 1,000 cycles
     - 1,989
     - at least 1,900
   * - fully raw tile, tile end to last response
     - 1,049 cycles
     - at most 1,100
   * - classification pass
     - 128 cycles
     - at most 128
   * - fragment to last bank write
     - 10 cycles
     - at most 10
   * - plain quad writes of one slice per 1,000 cycles
     - 969
     - at least 950
   * - 2x2 tile behind a raw tile
     - 1,008 fragments per 1,000 cycles
     - none (the slowdown that the specification states)

Coverage reached 99.9% of lines and 99.2% of branches at the top, and 100% and 99.1% over the slice. ``signoff run signoff/dione_rop.toml --only mutants`` at c42a031 caught 28 of 30 mutants in the main draw and 20 of 20 in control logic at the top. One drawn mutant was proved equivalent and one was set aside by rule, and both were replaced. The slice's own run caught 90% and 100%. Neither survivor at the top can change an output:

- The reset value of one entry of the packer's mode table. An entry is read, for the payload or for the header, only after its block's mode has arrived in the same tile.
- One write address of the encoder's mode table in slice 6, which puts the mode of local block 1 into the entry of block 17. The table is read only by the second pass, which starts at the first block that found no holding slot. Block 1 always finds a slot, because all three are free when a pass starts, and block 17 writes its own entry before the second pass can read it.

The check of fragments that write no pixel ran on port 0 alone in these runs. Its repeat on port 1 was added in 314cd79 and has been run in the simulator only, not yet by the sign-off command.

Unit testbenches under ``tests/unit/`` were used while the units were written. They are developer tests and are not part of sign-off.

Release 1.1 testbench
---------------------

The testbench of release 1.1 is the released one with ``eco/tb.patch`` applied to a copy (``make eco-sources``), and its runs are those of ``eco/dione_rop-eco1.json``: the eleven runs above and ``handshake_errata``. That run holds five parts, each started from both resets with the testbench's own state cleared. The parts also run alone under their own names.

.. list-table::
   :header-rows: 1

   * - part
     - content
     - judged by
   * - ``enable_reset_fab``
     - a fabric reset with the sequencer idle and ``bin_tile_ready`` high, then descriptor (5,3) offered 0 to 27 ``gpu_clk`` cycles after the reset, at two clock phases
     - no burst may carry the attributes of the reset copy (AWID, AWCACHE and AWPROT 0), and each sweep must see a descriptor taken under the old copy and one left waiting
   * - ``enable_clear``
     - ``CTRL.enable`` cleared by software and ``AXI_ATTR`` written to a marker right behind it, descriptor offered 0 to 39 cycles after the write, at two write phases
     - no burst may carry the marker
   * - ``enable_reset_both``
     - ``fab_rst_n`` from 6 cycles before to 30 after ``gpu_rst_n``, a descriptor offered throughout, then the sweep of ``enable_reset_fab`` behind a ``gpu_clk`` reset
     - as ``enable_reset_fab``
   * - ``reports_waiting``
     - ``bin_done_ready`` held low and write responses held back while tiles A, B, C and one more drain
     - ``FIGURE reports_waiting_max``, at most 8 (``+reports_bound``), reports in tile order, and no descriptor taken while two or more reports wait
   * - ``status_gpu_reset``
     - ``gpu_rst_n`` low for 400 cycles with a tile busy, ``STATUS``, ``TILE_COUNT`` and ``ERROR`` read 100 ``fab_clk`` cycles in and then every cycle from the release
     - values during the reset equal the last copy before it, and the post-reset values are read within 64 ``fab_clk`` cycles (``+status_strict=1`` checks the 1.0 text instead)

Every run of the 1.1 testbench also fails when a descriptor is taken while two or more done reports wait. On the 1.0 RTL the three E1 parts fail (22 checks each in the simulator) and the others pass. ``+reports_bound=2`` and ``+status_strict=1`` fail on both RTLs, which shows the 1.0 text of the Interface chapter failing. ``runs/eco1.rst`` quotes the failures.

Release 1.6 testbench
---------------------

The testbench of release 1.6 is that of 1.1 with ``eco/tb-eco3.patch`` applied after it (``make eco3-sources``), and its runs are the twelve of 1.1 (``eco/dione_rop-eco3.json``). Two runs are added, ``reset_fab_held`` and ``reset_both_sweep``, and each is also appended to the run of its family, ``reset_fab`` and ``reset_both``, because the sign-off bench holds twelve runs.

- ``reset_fab_held`` holds ``fab_rst_n`` low for 64 ``fab_clk`` and 1,200 ``gpu_clk`` cycles, with four descriptors offered from the first edge that samples it. A take more than five ``gpu_clk`` periods after that edge fails, and so does any take after it until ``CTRL.enable`` is written again. The registers must read their reset values after the release, and every tile after the new configuration must complete against the reference model.
- ``reset_both_sweep`` asserts both resets at their minimum length, ``fab_rst_n`` just after its own edge and late in the ``gpu_rst_n`` pulse, in 16 steps spread over the copy cycle, with a descriptor offered from the release on. No descriptor may be taken before ``CTRL.enable`` is written, and the held tile must then start.
- In ``handshake_errata``, the parts ``enable_reset_fab`` and ``enable_reset_both`` fail any take later than the bound before ``CTRL.enable`` is written again, check at every offset that the waiting offer still stands, and at the end of each phase write ``CTRL.enable`` and require the waiting descriptor to be taken and its tile to complete. In 1.1 they required some offers after the fabric reset to be taken under the copy from before it.

``make eco3-before-bench`` runs the two new runs, ``reset_fab``, ``reset_both`` and ``handshake_errata`` of this testbench on the 1.1 RTL, and fails unless each of them fails with a ``BENCH FAIL`` line (``runs/eco3.rst``). CI runs it.

Runs outside the sign-off bench
-------------------------------

Two runs of the 1.1 testbench reach cases that no run of the sign-off bench reaches. The 1.1 bench already holds the twelve runs that the sign-off command allows, so these two stand in ``eco/dione_rop-review.json``. ``make review-bench`` runs them in the simulator with the SRAM model of the 1.1 sign-off configuration and fails when either fails.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - judged by
   * - ``busy_slice``
     - for each slice in turn, four of its blocks made FINE, then 20 eight-step commands and 10 fragments that write nothing (no coverage, mask 0, rate 7, coverage outside the footprint) offered on both ports in every cycle, then 10 more commands and, once the last of them has left the queue, 32 fragments that write nothing on both ports
     - ready in every cycle against the fill of the queues, both ports' ready equal, the queue of every slice holding 3 entries after both ports wrote into it with a fragment that writes nothing queued, ready low on both ports for every slice, the slice's bank writes against its commands, and the tile against the model
   * - ``captured_tile``
     - three tiles whose blocks are constant over FINE quads, each block written by four fragments of four steps, and the next tile's 2,048 fragments offered at 1.5 a cycle while a tile is classified
     - the bank reads of every slice while it encodes the first two tiles equal to one classification pass, the first read of every slice within 100 cycles of the tile end, and every tile against the model

The testbench follows the queue that each taken fragment enters. A queue loses at most one entry a cycle, from its head. A fragment that writes no pixel leaves as soon as it is at the head, and a block command only with a credit of its slice. A credit returns as the command enters the slice's lookup register, which happens one edge after the command was sent or at the edge of the last bank write of the command ahead, and it can be spent two edges later. The last bank write of each command is seen on the SRAM models. From these fills, ready must be low in the cycle after an edge that leaves 3 or more entries in any queue and high otherwise, as the Top level section of the Specification states.

In ``captured_tile`` the next tile's writes take three bank cycles in four, so a slice classifies a block in about 16 cycles and the packer takes each block as soon as its mode is known. Every block then finds a holding slot, no second pass is made, and the encoder leaves its wait for the end of capture only when the last word of block 31 is sent. Each tile after such a buffer must still be classified and drained. The third tile is classified with no competing writes and takes the second pass as usual.

Both runs pass on the 1.1 RTL. Each fails on a copy of the RTL with the condition that it covers changed, where the twelve runs of the sign-off bench pass in three of the four copies. ``runs/k4.rst`` gives the figures and the failure lines.

Known weaknesses
----------------

- The limit of two waiting done reports is checked only loosely by the 1.0 testbench. The 1.1 testbench counts the waiting reports and checks the bound of eight, but the case it builds reaches four, and no run tries for eight.
- In Verilator, which the sign-off command uses, the E1 parts' own monitor line (a burst with the attributes of a copy whose enable is 0) does not appear on the 1.0 RTL. The runs still fail there, through the scoreboard's address and attribute mismatches. The cause is not known.
- The E1 sweeps rest on the 1 ns ``gpu_clk`` period and on the edge count since the start, so that the copy's arrival repeats cycle for cycle. At another period the failing cycle may not be offered.
- ``enable_clear`` misses a copy loaded in the one ``fab_clk`` cycle between the clear and the marker write. Its second phase moves the write by one cycle to cover it.
- ``handshake_errata`` gives one verdict for five parts, and a hang in an early part cuts off the later ones at the shared watchdog.
- ``make sim`` (``tools/bench.tcl``) runs every testbench run in the simulator with the run list and plusargs of the sign-off bench check and the same design and testbench files, with the SRAM model that the sign-off configuration names under ``[[macro]]`` and the kit's cell model of the clock gate, read from the installed platform. ``make sim SIM_DESIGN=eco/dione_rop-eco1.json`` does the same for the 1.1 testbench on the patched copy. In a clean checkout of e251221 on 2026-12-25, the 11 runs of 1.0 passed in 9 s and the 12 runs of 1.1 in 12 s. The workload's figures differ slightly from those of the sign-off run in Verilator (1990 against 1989 fragments per 1000 cycles, and 1018 against 1008 for the 2x2 tile behind a raw tile).
- ``STATUS``, ``TILE_COUNT`` and ``ERROR`` are read only while traffic is quiet, and during a long ``gpu_rst_n`` by ``status_gpu_reset``. An ``err_clear`` racing a new error is not tested.
- Nothing checks that no transfer is taken before the first copy after ``gpu_rst_n``.
- The fabric reset sweep writes the same configuration back, so only a mix of old and reset values would be caught.
- Latency is checked with nothing else running. The ports' rule of two free entries in every queue is checked cycle by cycle only by ``busy_slice``, which is not in the sign-off bench.
- The AXI slave model answers in order and ``axi_bid`` is not checked.
- In the sign-off bench, fragments that write no pixel are streamed on one port at a time, and behind a slice that has a credit again by then. The ``directed`` run therefore passes on an RTL in which they wait for a credit. Both ports sending them into one busy slice at once are checked only by ``busy_slice``.
- No run of the sign-off bench classifies a buffer in which every block found a holding slot. Only ``captured_tile`` does.
- ``busy_slice`` and ``captured_tile`` are not in the sign-off bench, so the mutant and coverage checks do not count them.
- ``busy_slice`` predicts ready from the slice's credit timing, a credit usable two edges after its command enters the lookup register. A slice that returned its credits later would still meet the Interface chapter but would fail the run.
- ``reset_both_sweep`` reaches only four of the eight positions of the copy cycle at 1.0 ns (3, 8, 13 and 18 ``gpu_clk`` cycles after a copy), because its window puts the ``fab_clk`` edge 1.75 ns after the ``gpu_clk`` edge. On the 1.1 RTL it fails through its check that no descriptor is taken before ``CTRL.enable`` is written, since the takes there come 4.75 periods after the fabric reset's edge and after the release edge of ``gpu_rst_n``.
- The bound of five ``gpu_clk`` periods after a fabric reset is checked only by the runs of 1.6. The 1.1 parts of ``reset_fab`` and ``reset_both`` still allow takes for 80 ``fab_clk`` cycles after the release.
- ``fab_clk`` has phase 0 in every run, because the clock's ``initial`` block reads ``fab_phase`` before the run selection sets it. A ``gpu_clk`` edge that falls on the reset's ``fab_clk`` edge is not reached.
- Scan is not exercised by the testbench. The scan shift simulation (``make check-scan``) and the four-state reset simulation (``make check-reset-x``) are separate.
