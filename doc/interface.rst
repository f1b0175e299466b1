Interface
=========

Dione-ROP takes shaded fragments of one 64x64-pixel RGBA8 tile at a time on two fragment ports, stores them in eight slices, and writes each finished tile to memory as compressed 4x4-pixel blocks through a 128-bit AXI4 write master. This chapter gives what is seen at the ports and registers, with the outcome wherever two requests can meet on one pixel, register or resource. A testbench can be written from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``gpu_clk``
     - in
     - main clock, 1.0 GHz
   * - ``gpu_rst_n``
     - in
     - reset of the ``gpu_clk`` domain, active low, synchronous
   * - ``fab_clk``
     - in
     - fabric clock of the AHB-Lite slave, asynchronous to ``gpu_clk``, at most 400 MHz, the frequency at which it is timed. Its period must be longer than one ``gpu_clk`` period and at most five.
   * - ``fab_rst_n``
     - in
     - reset of the ``fab_clk`` domain, active low, synchronous

Each reset is sampled on the rising edge of its own clock. It may be asserted at any time and must be released on an edge of its own clock, as AMBA requires. It must be held low for at least two rising edges of its own clock. Both resets can be asserted alone or together, in any order. When both are asserted, the fabric reset acts on the ``gpu_clk`` side as it does alone (below), and no descriptor is taken after the release edge of ``gpu_rst_n`` until software sets ``CTRL.enable`` again, whichever reset comes first and however long either is held.

A transfer on any port is taken at a rising edge at which its valid and ready are both high and the reset of its domain is high. From the first rising edge at which a reset is sampled low, every ready and valid output of that domain is low, and ``ahb_hreadyout`` is high. The logic behind the ports is cleared at the next edge. Call the first edge at which the reset is sampled high again the release edge. The domain runs normally from the edge after it, so an AHB-Lite address phase driven in the first cycle after the release edge is taken.

A reset of ``gpu_clk`` alone:

- clears the slices, the queues, the tiles in flight and the AXI master. Tiles that were not reported done are lost, and no done report is sent for them. ``gpu_rst_n`` is also the reset of the AXI interconnect port and of the binner, so no burst is left half sent on either side.
- leaves the registers on ``fab_clk`` as they are. The ``gpu_clk`` side has no configuration until the next copy arrives (at most 64 ``fab_clk`` cycles after release), and no fragment, descriptor or write is taken before then.
- resets the tile count and the error record that the ``STATUS``, ``TILE_COUNT`` and ``ERROR`` registers show, once the next status copy reaches ``fab_clk``.

A reset of ``fab_clk`` alone:

- returns every register to its reset value, so ``CTRL.enable`` is 0.
- leaves a tile that has already started running to its end, with the values that it took at its start.
- stops new tiles. No descriptor is taken later than five ``gpu_clk`` periods after the first ``fab_clk`` edge at which ``fab_rst_n`` is sampled low, and none after that until software sets ``CTRL.enable`` again. The copy sender loads no copy at an edge at which ``fab_rst_n`` is sampled low. The ``gpu_clk`` side carries the registered fabric reset through a two-stage synchronizer, and from the edge after the synchronizer reads it low, it treats ``CTRL.enable`` as 0 until it takes the first copy made after the release, which carries enable 0 unless software has already set it. This holds for any ``fab_clk`` period in the range of the table above.
- never gives the ``gpu_clk`` side a mix of old and reset values: each copy is taken whole or not at all.

Fragment ports
--------------

The two ports ``frag0_*`` and ``frag1_*`` are identical. Each has 66 payload bits, ``valid`` and ``ready``. ``ready`` comes from a flip-flop.

.. list-table::
   :header-rows: 1

   * - signal
     - bits
     - meaning
   * - ``fragN_valid``
     - 1
     - the payload is valid
   * - ``fragN_ready``
     - 1
     - the port takes the payload at this edge
   * - ``fragN_quad_x``
     - 5
     - quad column in the tile, 0 to 31
   * - ``fragN_quad_y``
     - 5
     - quad row in the tile, 0 to 31
   * - ``fragN_rate``
     - 3
     - shading rate: 0 is 1x1, 1 is 1x2, 2 is 2x1, 3 is 2x2, 4 is 2x4, 5 is 4x2, 6 is 4x4 (width x height in pixels), 7 is reserved
   * - ``fragN_coverage``
     - 16
     - covered pixels of the 4x4-pixel block that holds the quad, bit 4y+x
   * - ``fragN_color``
     - 32
     - RGBA8 color, red in bits 7:0, green 15:8, blue 23:16, alpha 31:24
   * - ``fragN_mask``
     - 4
     - channel write enables, bit 0 red to bit 3 alpha
   * - ``fragN_tile_end``
     - 1
     - last fragment of the tile on this port

Pixel (X, Y) of the tile, with X and Y from 0 to 63, lies in quad (X/2, Y/2) and in block (X/4, Y/4). A block holds 2x2 quads. Inside its block a pixel has the coordinates x = X mod 4 and y = Y mod 4.

Footprint. A fine rate (1x1, 1x2, 2x1) has the quad itself as its footprint. A coarse rate (2x2, 2x4, 4x2, 4x4) has the aligned region of that width and height that holds the quad: for a width of 4 bit 0 of ``quad_x`` is ignored, and for a height of 4 bit 0 of ``quad_y`` is ignored. Every footprint lies inside one block.

Write. The fragment writes ``color`` to every pixel that is both in its footprint and covered, in each channel whose ``mask`` bit is 1. Other channels and pixels keep their values. Coverage bits outside the footprint are ignored. A fragment with rate 7 writes nothing. A fragment with no covered pixel in its footprint, or with a mask of 0, writes nothing.

Tile end. A fragment with ``tile_end`` set is the last one of the tile on its port. It writes like any other fragment. After it, the port's ``ready`` stays low until the next tile has started. The tile ends when both ports have delivered ``tile_end``. Each port must deliver exactly one ``tile_end`` per tile, with a coverage of 0 where it has nothing to write.

Order. All fragments of a tile are applied in the order in which they were taken, and two fragments taken at the same edge are applied port 0 first. So where the two ports write the same pixel, the later one wins per channel. The shader cores must not rely on this order between the ports, but the block keeps it.

``ready`` is high only while all of these hold: the domain is out of reset, the ``gpu_clk`` side has a configuration copy, a tile has started and this port has not yet delivered its ``tile_end``, and the internal queues have room. A fragment offered while ``ready`` is low waits. A fragment that writes no pixel never waits for its owner slice, only for the commands ahead of it in that slice's queue. ``valid`` may be held high across a reset, and the fragment is then taken once ``ready`` rises.

Contents of a tile. Every pixel of a new tile starts as the tile's clear color, which is ``CLEAR_COLOR`` as the ``gpu_clk`` side holds it when the tile's descriptor is taken.

Binner handshake
----------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``bin_tile_valid``, ``bin_tile_ready``
     - in, out
     - tile descriptor handshake, ``ready`` from a flip-flop
   * - ``bin_tile_x[7:0]``, ``bin_tile_y[7:0]``
     - in
     - tile coordinates on the surface
   * - ``bin_done_valid``, ``bin_done_ready``
     - out, in
     - tile-done report handshake, ``valid`` from a flip-flop
   * - ``bin_done_x[7:0]``, ``bin_done_y[7:0]``
     - out
     - coordinates of the finished tile

The binner sends one descriptor for each tile, before or while the tile's fragments arrive. ``bin_tile_ready`` is high only when the ``gpu_clk`` side holds a configuration copy with ``CTRL.enable`` set, the previous tile has ended on both fragment ports and has been handed to the encoders, and fewer than two done reports are waiting. It is low in the cycle after each edge at which a configuration copy loads, so that a descriptor is never taken under a copy whose enable was 0. A descriptor offered in that cycle is taken one cycle later. Taking a descriptor starts the tile: its clear color, bases, width and AXI attributes are captured then, and the fragment ports open for it.

The block reports each tile as done, in tile order, once every write response of the tile, header included, has been received. A report stays offered, with its values unchanged, until it is taken. A descriptor is taken only while fewer than two reports wait, but the tiles already in flight at that moment still finish, so up to eight reports, one for each tile held, can wait for ``bin_done_ready``. The binner must keep room for eight.

Tile index. The tile index is ``t = bin_tile_y * SURFACE_WIDTH + bin_tile_x``, a 16-bit value.

AXI4 write master
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - write address handshake
   * - ``axi_awaddr[39:0]``
     - out
     - byte address of the burst
   * - ``axi_awlen[7:0]``
     - out
     - beats minus one, at most 15
   * - ``axi_awid[3:0]``
     - out
     - ``AXI_ATTR.id`` of the tile
   * - ``axi_awcache[3:0]``, ``axi_awprot[2:0]``
     - out
     - ``AXI_ATTR.cache`` and ``AXI_ATTR.prot`` of the tile
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - write data handshake
   * - ``axi_wdata[127:0]``, ``axi_wstrb[15:0]``, ``axi_wlast``
     - out
     - write data, byte strobes, last beat of a burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - write response handshake
   * - ``axi_bid[3:0]``, ``axi_bresp[1:0]``
     - in
     - response ID (not checked) and response

The port has no ``AWSIZE`` and ``AWBURST``. Every burst is INCR with beats of 16 bytes, the AXI defaults for a port without them. There are no read channels.

Bursts. The W beats of a burst are sent only after its address was taken, and bursts are sent in address order within the payload. A burst waits for its response from the handshake of its address until its response is taken, and at most eight bursts wait. A burst whose ID differs from that of the bursts waiting for a response is held until they have all been answered, so responses always return in issue order. ``axi_bready`` is high while at least one burst waits for its response, and low otherwise.

Payload. The payload of tile t starts at ``PAYLOAD_BASE + t * 16384``. It holds the 256 blocks of the tile in raster order (block b = 16 * by + bx), each as its list of 32-bit words, packed densely with no gaps. Word k of the payload is bytes 4k to 4k+3 and is little-endian, so its bits 7:0 are byte 4k and it lies in ``axi_wdata`` bits 32(k mod 4)+31 to 32(k mod 4). It is sent as 16-beat INCR bursts at ``PAYLOAD_BASE + t * 16384 + 256 * n``, with a shorter last burst. All strobes are set except in the last beat, which sets the strobes of its whole words only. Bytes without a strobe have no defined value.

Header. After the last payload beat the header is sent as one 4-beat burst at ``HEADER_BASE + t * 64``, all strobes set. The sums of the payload and header addresses are taken modulo 2^40. Bits 2b+1 and 2b of the 512-bit header hold the mode of block b, and beat n carries header bits 128n+127 to 128n.

.. list-table:: Block modes
   :header-rows: 1

   * - mode
     - code
     - words
     - payload
   * - constant
     - 0
     - 1
     - the color
   * - plane
     - 1
     - 3
     - A, B, C: byte c of each is channel c of a, b and c, with b and c as signed 8-bit values
   * - raw
     - 2
     - 16
     - the pixels in raster order, word 4y+x holding pixel (x, y)

Classification. Let P(x, y) be one channel of pixel (x, y) of the block, as a number from 0 to 255. With a = P(0,0), b = P(1,0) - P(0,0) and c = P(0,1) - P(0,0), a channel is planar when b and c lie from -128 to 127 and P(x, y) = a + b*x + c*y exactly for all 16 pixels. The block is constant when all 16 pixels are equal in all four channels. Otherwise it is a plane when all four channels are planar, and raw when not.

Responses. A response with ``bresp[1]`` set (SLVERR or DECERR) is recorded in the ``ERROR`` register if that register holds no error yet. The tile still ends and is reported done. OKAY and EXOKAY are taken as success.

Backpressure. While ``axi_awready`` or ``axi_wready`` is low the block holds the offered address or beat unchanged. Fragments of the next tile are still taken, but the tile after that does not start until the stalled tile's header has been sent.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hready``
     - in
     - slave select, transfer type, previous transfer complete
   * - ``ahb_haddr[11:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``
     - in
     - address, direction and size of the address phase
   * - ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``
     - in
     - not used by the slave
   * - ``ahb_hwdata[31:0]``
     - in
     - write data, in the data phase
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - transfer done, read data, error response

An address phase is taken at an edge at which ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. A transfer with ``ahb_hsize`` other than 2 (32 bits) gets the two-cycle ERROR response and changes nothing. Every other transfer ends with OKAY in one data phase with no wait state. Address bits 1:0 are ignored. Reads of unlisted addresses return 0 and writes to them are ignored, as are writes to read-only registers and fields. Bits of a register that belong to no field read 0. Reads return ``ahb_hrdata`` in the data phase, with the register value at the end of the address phase.

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``enable``: new tiles may start. Bit 1 ``err_clear``: writing 1 clears the error record, reads 0
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``synced``: the ``gpu_clk`` side holds a configuration copy. Bit 1 ``busy``: a tile has started and its last write response has not been received. ``busy`` can read 0 while the last tile's done report still waits, before ``TILE_COUNT`` includes that tile. Bit 2 ``error``: as ``ERROR.valid``
   * - 0x08
     - ``CLEAR_COLOR``
     - RW
     - 0
     - clear color of new tiles, RGBA8
   * - 0x0C
     - ``SURFACE_WIDTH``
     - RW
     - 0
     - bits 7:0, surface width in tiles
   * - 0x10
     - ``HEADER_BASE_LO``
     - RW
     - 0
     - bits 31:6 of the header base; bits 5:0 read 0
   * - 0x14
     - ``HEADER_BASE_HI``
     - RW
     - 0
     - bits 7:0 are bits 39:32 of the header base
   * - 0x18
     - ``PAYLOAD_BASE_LO``
     - RW
     - 0
     - bits 31:8 of the payload base; bits 7:0 read 0
   * - 0x1C
     - ``PAYLOAD_BASE_HI``
     - RW
     - 0
     - bits 7:0 are bits 39:32 of the payload base
   * - 0x20
     - ``AXI_ATTR``
     - RW
     - 0
     - bits 3:0 ``cache``, bits 6:4 ``prot``, bits 11:8 ``id``
   * - 0x24
     - ``TILE_COUNT``
     - RO
     - 0
     - bits 15:0, tiles whose done report was taken since the last ``gpu_rst_n``, wrapping
   * - 0x28
     - ``ERROR``
     - RO
     - 0
     - bit 0 ``valid``, bits 2:1 the response, bits 15:8 and 23:16 the ``x`` and ``y`` of the tile

The registers live on ``fab_clk``. The set of RW values (with a pending ``err_clear``) is copied whole to the ``gpu_clk`` side over and over, and a write reaches it within 64 ``fab_clk`` cycles. The read-only values are copied back the same way and lag the ``gpu_clk`` side by at most 64 ``fab_clk`` cycles while ``gpu_rst_n`` is high. While ``gpu_rst_n`` is low no copy is sent back, and ``STATUS``, ``TILE_COUNT`` and ``ERROR`` keep the values of the last copy taken before the reset, ``synced`` and ``busy`` included. They follow the ``gpu_clk`` side again within 64 ``fab_clk`` cycles of the release edge. The first configuration copy usually lands before the first copy back, so ``synced`` does not show that ``gpu_rst_n`` was asserted. ``TILE_COUNT`` returning to 0 does. After ``fab_rst_n`` the read-only registers read 0 until the first copy back arrives.

A tile uses the values that the ``gpu_clk`` side holds when its descriptor is taken, so a register write never changes a tile that has already started. Clearing ``CTRL.enable`` stops new tiles only.

Two accesses on one register: a write and a read of the same register in back-to-back transfers return the written value. A write to ``CTRL.err_clear`` and a new error in the same copy period leave the new error recorded if it arrives after the clear is taken on ``gpu_clk``, and cleared otherwise.

Scan
----

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``scan_en``
     - in
     - shift enable, 0 in functional mode
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - chains 0 to 3 run through the eight slices, chain 4 holds the top's ``gpu_clk`` registers and chain 5 its ``fab_clk`` registers

In functional mode ``scan_en`` is held at 0 and ``scan_in`` is not used. Chains are stitched after placement, and their order is given in the layout's scan report. The flip-flops of the two-stage synchronizers are left out of the chains. Every scan flip-flop of ASAP7 has only an inverted output, so a chain inverts the data at each flip-flop.

Slice partition
---------------

The partition ``rop_slice`` has one clock, ``gpu_clk``. Every input goes straight into a flip-flop beside its pin, and every output comes straight from a flip-flop. The link is internal to the block but is the hand-off interface of the slice.

.. list-table:: Slice ports
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``gpu_clk``, ``gpu_rst_n``
     - in
     - clock and the block's reset, registered once beside the pin
   * - ``dn_valid``
     - in
     - a command is on the link
   * - ``dn_kind[1:0]``
     - in
     - 0 block write, 1 tile start, 2 swap
   * - ``dn_block[4:0]``
     - in
     - local block of a block write
   * - ``dn_pixels[15:0]``
     - in
     - pixels to write, bit 4q+p for pixel p of quad q, both numbered 2y+x inside their block or quad
   * - ``dn_color[31:0]``
     - in
     - write color, or the clear color of a tile start
   * - ``dn_mask[3:0]``
     - in
     - channel write enables
   * - ``dn_drain_credit``
     - in
     - one drain FIFO entry at the top was freed
   * - ``up_credit``
     - out
     - one input FIFO entry of the slice was freed
   * - ``up_mode_valid``, ``up_mode_block[4:0]``, ``up_mode[1:0]``
     - out
     - a block was classified
   * - ``up_drain_valid``, ``up_drain_two``, ``up_drain_data[63:0]``
     - out
     - a drain entry: word 0 in bits 31:0, and word 1 in bits 63:32 when ``up_drain_two`` is set
   * - ``up_buf_free``
     - out
     - the encoding buffer has sent its last word and is free
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan

Slice s owns the blocks with ``bx[1:0] = s[1:0]`` and ``by[0] = s[2]``, and its local block index is ``{by[3:1], bx[3:2]}``.

A block write writes ``dn_color`` under ``dn_mask`` into the pixels set in ``dn_pixels``. A quad whose four pixel bits are all set is written as a coarse quad. A tile start sets the clear color of the accumulating buffer. A swap hands the accumulating buffer to the encoder and makes the other buffer, all of whose quads read as CLEAR, the accumulating one. The top never sends a swap before the slice has raised ``up_buf_free`` for its previous encoding buffer, and never sends a block write between a swap and the next tile start.

Commands are credited: the top holds four credits for each slice, spends one for each command, and gets one back on each ``up_credit``. Drain entries are credited the same way, with eight credits.

For each buffer that it encodes the slice sends 32 modes, one for each local block, in block order, and the payload words of its 32 local blocks in block order, as drain entries. A block's words start in a new entry, and a block with an odd number of words ends with a one-word entry. After the last entry it raises ``up_buf_free`` for one cycle.

From the first edge at which ``gpu_rst_n`` is sampled low until the release edge, the slice's outputs carry no meaning. The top is in reset over the same edges and ignores them, because the whole ``gpu_clk`` domain leaves reset on one edge (Specification, Levels and clocks).
