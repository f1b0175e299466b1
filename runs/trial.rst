Trial netlist
=============

The first synthesis of both levels at full size, and global and detailed placement of each on its designed floorplan. RTL at be01b76, flow scripts as committed with it. Commands: ``make synth-slice synth-top slice-place slice-abstract top-place slice-image top-image``.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flip-flops
     - clock gates
     - area um2
     - SLVT
     - estimate
   * - ``rop_slice``
     - 9,883
     - 3,436
     - 125
     - 3,126 (with four SRAMs)
     - 1.6%
     - 25,000
   * - ``dione_rop`` (slices as black boxes)
     - 24,732
     - 8,612
     - 76
     - 4,189
     - 1.2%
     - 17,000

The slice came out at 40% of its estimate and the top at 145%. ``ENCODE_LANES`` stays at 4: at two lanes the encoder alone was 5,506 cells against 5,393 at four, because the checks are cheap and two lanes add operand multiplexers, so the smaller setting does not bring the slice nearer its estimate. The top is larger than planned because the eight drain FIFOs (4,096 flip-flops), the mode table and the eight command queues are all flip-flops. The specification states the counts as the planned sizes.

Placement
---------

.. code-block:: text

   rop_slice   die 77.568 x 93.696 um, utilization 50.6% (cells 2,060 um2, taps 30, SRAMs 1,405, core 6,900)
               wns max 0.00   tns max 0.00   worst slack max 99.56   gpu_clk period_min = 900.44
   dione_rop   L of 456.192 x 536.832 um, legs 102.912 and 119.040 um wide, 97,300 um2
               wns max -24.57   tns max -52.67
               channels between slices 10.752 um (six)

The top's worst path runs from ``u_write_packer.current_slice`` through the drain FIFO read multiplexer and the word aligner into ``beat_data``, at -24.6 ps. It lies within the -50 ps allowed at this stage and is left to the back end, where the aligner's select can be duplicated if buffering does not recover it. Both levels pass the rules report (no shape on a reserved track, padding on every cell with five or more signal pins) and the floorplan check (outline grid, keep-outs, pin sides, bank orientation, routing layers, scan chains).

Not run at this stage: clock tree, routing, hold, and the sign-off command beyond its early checks.

.. image:: rop_slice-placed.png
.. image:: dione_rop-placed.png
