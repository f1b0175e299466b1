Two cases of the 1.1 RTL that no run reached
=============================================

A reading of the 1.1 RTL found two cases that no run of the 1.1 testbench reached. In the first, both fragment ports write into the queue of one busy slice in the same cycle, the queue holds three entries and ready falls on both ports, with fragments that write no pixel among the commands. In the second, every block of an encoding buffer finds a holding slot. The encoder's wait for the end of capture (``WALK_WAIT`` in ``encoder``) is then left only through the line that ends it when block 31 is released. The runs ``busy_slice`` and ``captured_tile`` were added to ``eco/tb.patch`` for them. They stand in ``eco/dione_rop-review.json`` outside the sign-off bench, which is at its twelve runs, and ``make review-bench`` runs them (Verification, Runs outside the sign-off bench).

Reach before and after
----------------------

A scratch copy of the 1.1 RTL with display lines in ``distributor`` and ``encoder``, not kept, gave the reach of the twelve runs and of the new ones:

.. list-table::
   :header-rows: 1

   * - condition
     - twelve runs of 1.1
     - ``busy_slice``
     - ``captured_tile``
   * - a queue at 3 or 4 entries after both ports wrote into it, with a fragment that writes nothing at the head or among the two new entries
     - slices 0, 1, 3, 4, 5 and 7, by chance in ``random``, ``workload``, ``axi_stress`` and the reset runs, and slices 2 and 6 never
     - every slice, 25 edges each
     - none
   * - block 31 released while capture is still on and the encoder waits
     - 0 of 1,608 releases
     - 0
     - 16, every slice in tiles (0,3) and (1,3)

No run of the sign-off bench judges ready against the rule of two free entries in every queue.

``busy_slice``
--------------

For each slice in turn the run makes four of its blocks FINE, offers 20 eight-step commands with 10 fragments that write nothing (no coverage, mask 0, rate 7, coverage outside the footprint) on both ports in every cycle, then 10 more commands, and, once the last has left the queue, 32 fragments that write nothing on both ports. The testbench follows every queue from the ports and the SRAM models and expects ready low in the cycle after an edge that leaves 3 or more entries in a queue, and high otherwise. It also checks that both ports' ready are equal, that each slice made exactly the bank writes of its commands, and the tile against the model.

.. code-block:: text

   NOTE slice 0: 32 fragments that write nothing taken on both ports in 30 cycles, with block commands still to finish in the slice: 1
   NOTE slice 0: 34 commands and 42 fragments that write nothing, 198 edges with 3 or more entries queued, 36 of them after both ports wrote into the queue and 30 of those with a fragment that writes nothing queued, at most 4 entries, ready low on both ports in 198 cycles
   NOTE ready judged in 2160 cycles, low in 1584 and high in 576

Every slice gave the same counts. Ready matched the queue rule in all 2,160 cycles of the window.

``captured_tile``
-----------------

Tiles (0,3), (1,3) and (2,3) hold constant blocks over FINE quads, and each block is written by four fragments of four steps. While a tile is classified, the next tile's 2,048 fragments arrive at 1.5 a cycle and take three bank cycles in four, so each slice classifies a block in about 16 cycles and the packer keeps up. The run counts each slice's bank reads from its tile end to the done report and requires one classification pass for the first two tiles (128 reads a bank). It requires every slice's first read within 100 cycles of the tile end, a bound from the nine commands of four steps that can stand ahead of the swap and one forced encoder read. The third tile is classified with no competing writes.

.. code-block:: text

   NOTE tile (0,3): 8 of 8 slices read the buffer, every block captured in 8, first read at most 12 cycles after the tile end, passes of 496 to 512 cycles
   NOTE tile (1,3): 8 of 8 slices read the buffer, every block captured in 8, first read at most 12 cycles after the tile end, passes of 496 to 512 cycles
   NOTE tile (2,3): 8 of 8 slices read the buffer, every block captured in 0, first read at most 12 cycles after the tile end, passes of 213 to 226 cycles

Each fully captured buffer was freed on the release of block 31, and the next tile was classified and drained.

Failures on changed RTL
-----------------------

Each run was made on a scratch copy of the 1.1 RTL with one condition changed, and so were the twelve runs of the sign-off bench:

.. list-table::
   :header-rows: 1

   * - change
     - twelve runs of 1.1
     - ``busy_slice``
     - ``captured_tile``
   * - ``distributor``: both ports into one queue allowed with one entry left after the pop (``fits_one`` for ``fits_two`` in ``room_pair``)
     - ``one_slice`` fails, 241 checks
     - fails, 118 checks
     - passes
   * - ``distributor``: a fragment that writes nothing leaves the head only with a credit
     - all pass
     - fails, 440 checks
     - passes
   * - ``encoder``: the release of block 31 no longer ends the wait
     - all pass
     - passes
     - fails, 51 checks
   * - ``encoder``: the wait is left at once, with capture on or off
     - all pass
     - passes
     - fails, 320 checks

The first failure line of each:

.. code-block:: text

   BENCH FAIL busy_slice: ready is high (port 0 1, port 1 1) while the queue of slice 0 holds 3 of its 4 entries (edge 279, 279500)
   BENCH FAIL busy_slice: ready is low (port 0 0, port 1 0) while every queue at the top has two free entries (edge 290, 290500)
   BENCH FAIL captured_tile: slice 0 did not start classifying tile (1,3) within 100 cycles of its tile end (edge 2390, 2390500)
   BENCH FAIL captured_tile: slice 0 read bank 0 130 times while encoding tile (0,3), expected 128 for one pass with every block captured (edge 1515, 1515500)

With the first change a queue overflows, and the tile's payload differs from the model (``tile (30,1) burst 0 beat 6 data ...``). With the release line gone, tile (1,3) is never classified and the run ends in ``no progress: 1 of 3 tiles done``. With the wait left at once, every slice reads part of its buffer a second time, and tile (1,3) is written with wrong payload. ``make review-bench REVIEW_DESIGN=`` on a copy of the review design that names the changed RTL stopped with exit status 2.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - 1.1 RTL
     - simulator
     - Verilator
   * - ``busy_slice``
     - pass
     - 0.4 s
     - 0.5 s
   * - ``captured_tile``
     - pass
     - 0.6 s
     - 0.6 s
   * - the twelve runs of ``eco/dione_rop-eco1.json``, new ``eco/tb.patch``
     - pass
     - 12 s
     - 28 s

Both runs also pass with ``gpu_clk`` at 0.909 ns. The commands, in the working tree on 1449318 on 2026-12-26:

.. code-block:: text

   make eco-sources
   make review-bench                                    pass +test=captured_tile (0.6 s): BENCH PASS
   make sim SIM_DESIGN=eco/dione_rop-eco1.json          pass +test=handshake_errata (2.4 s): BENCH PASS
   make sim SIM_DESIGN=<copy on changed RTL> SIM_CONFIG=signoff/dione_rop-eco1.toml SIM_OUT=<scratch>
   make review-bench REVIEW_DESIGN=<copy on changed RTL>     exit 2
   verilator --binary --timing --timescale 1ns/1ps --top-module dione_rop_tb (the 1.1 files), then each run

The sign-off command was not run, so the twelve runs with the new patch were not judged by its bench, mutant or coverage checks. The Verilator build used the same files and each run's plusargs by hand. The prediction of ready rests on the slice's credit timing, which the Interface chapter does not fix (Verification, Known weaknesses).
