Integration notes
=================

Dione-ROP is delivered as the hardened top level ``dione_rop`` with eight copies of the hardened partition ``rop_slice``. This chapter lists what the SoC around it must provide.

Resets
------

- ``gpu_rst_n`` and ``fab_rst_n`` are released on a rising edge of their own clock by the SoC's reset controller, as AMBA requires. They are timed as inputs and are not synchronized inside the block, so they must meet the input timing of the sign-off constraints.
- Each reset is held low for at least two rising edges of its own clock.
- ``gpu_rst_n`` must also reset the AXI interconnect port that the write master drives, and the binner's tile and done handshakes. A ``gpu_clk`` reset in mid-burst then leaves both sides idle, and no response or done report of the old tiles arrives afterwards.
- ``fab_rst_n`` must reset the AHB-Lite interconnect port of the slave.
- After ``fab_rst_n`` alone, software must write the configuration again and set ``CTRL.enable`` before new tiles start. The tile in progress completes.
- After ``gpu_rst_n`` alone, the tiles in flight are lost and must be rendered again. The registers keep their values and the block starts taking descriptors as soon as the copy has reached the ``gpu_clk`` side.

Software
--------

- ``PAYLOAD_BASE`` is 256-byte aligned and ``HEADER_BASE`` 64-byte aligned, so no burst crosses a 4 KB boundary. Each tile index owns 16 KB of payload space and 64 bytes of header space.
- A register write reaches the ``gpu_clk`` side within 64 ``fab_clk`` cycles. A descriptor sent before that may start its tile with the old values, so software writes the configuration, waits for ``STATUS.synced`` and the copy time, and then releases the binner.
- The block keeps the acceptance order between the two fragment ports where they write the same pixel, but the shader cores must not rely on it.
- ``ERROR`` holds the first failed write response since it was last cleared. The tile is still reported done.

Clocks
------

- ``gpu_clk`` enters at the inside corner of the notch and ``fab_clk`` on the south edge. The two clocks are asynchronous, and every crossing goes through ``cfg_cdc``.
- In scan shift both clocks run at 100 MHz and ``scan_en`` is free. In functional mode ``scan_en`` must be tied to 0.

Floorplan
---------

- The notch to the north-east of the L is reserved for the tile binner. The block places no cells, wires or power there.
- Every fourth track of M6 and M7, counted from the die origin, is left free of this block's metal for the GPU's own routes over the block.
- M8 and M9 carry the power mesh of the block, fed from bumps on M9.
