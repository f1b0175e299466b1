Specification
=============

Dione-ROP is the variable-rate-shading tile color writer of a mobile GPU's render back end. It takes shaded fragments for one 64x64-pixel RGBA8 tile at a time, keeps the tile in eight slices of on-chip SRAM, and at tile end writes the tile to the system cache as compressed 4x4-pixel blocks. The flagship GPU has four of these blocks. The ports and registers are given in the Interface chapter. This chapter gives the structure that meets them, the sizes and margins, the floorplan and the clocking.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - notes
   * - top level
     - ``dione_rop``
     - L-shaped outline, routes M1 to M7
   * - partition
     - ``rop_slice``
     - eight instances ``u_slice0`` to ``u_slice7``, routes M1 to M6
   * - main clock
     - ``gpu_clk``
     - 1.0 GHz, reset ``gpu_rst_n``
   * - fabric clock
     - ``fab_clk``
     - at most 400 MHz, asynchronous to ``gpu_clk``, reset ``fab_rst_n``
   * - modes
     - ``func``, ``shift``
     - ``func`` holds ``scan_en`` at 0; ``shift`` runs both clocks at 100 MHz and leaves ``scan_en`` free

The ``fab_clk`` logic is timed at 400 MHz. The ``fab_clk`` period must be longer than one ``gpu_clk`` period, because the bounds on the configuration crossings assume that ``gpu_clk`` is the faster clock (Speed grades), and at most five ``gpu_clk`` periods. After ``gpu_rst_n`` the status sender waits 16 ``gpu_clk`` cycles for the three ``fab_clk`` cycles in which the fabric side may still take a request that the reset cut short (Top level), and 16 ``gpu_clk`` cycles last three ``fab_clk`` cycles only while the ``fab_clk`` period is at most 16/3 ``gpu_clk`` periods.

Every flip-flop resets synchronously, because no ASAP7 scan flip-flop has an asynchronous reset. Each reset port reaches every flip-flop of its domain through exactly one register stage: each top-level unit registers the reset port once, and each slice registers it beside its pin. The whole domain therefore leaves reset on one edge. Ready and valid outputs of the top also take the reset port into their own flip-flop's input, so they fall at the first edge at which the reset is sampled low.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - job
   * - top
     - ``frag_in`` (two)
     - ready flip-flop, tile-end hold, decode of the footprint, owner slice and pixel mask in the input cycle
   * - top
     - ``distributor``
     - one queue per slice that takes a command from each port in one cycle, the leg to the slice, command credits
   * - top
     - ``tile_seq``
     - descriptors, tile start and swap commands, tiles in flight, tile index and addresses, done reports, status and error record
   * - top
     - ``write_packer``
     - mode table, per-slice drain FIFOs, word aligner, header
   * - top
     - ``axi_wr_master``
     - AW, W and B channels, outstanding bursts, error responses
   * - top
     - ``ahb_cfg``, ``cfg_cdc``
     - AHB-Lite slave and registers on ``fab_clk``, the two copy handshakes
   * - slice
     - ``slice_in``
     - input register beside the pins and the credited input FIFO
   * - slice
     - ``tag_array``
     - quad tags of both buffers, lookup stage with forwarding, bulk clear
   * - slice
     - ``bank_arb``
     - single-cycle bank grant, sequencing of block commands, encoder read grants and the starvation counter
   * - slice
     - ``bank_merge``
     - merge of color, channel mask, clear color and read data, and write-data forwarding
   * - slice
     - ``encoder``
     - classification, payload holding slots and the drain pass
   * - slice
     - ``rop_bank`` (four)
     - wrapper of one ``fakeram7_256x32``

Wrappers: ``rop_bank`` holds the SRAM, ``rop_clock_gate`` holds the kit's ICG cell with ``scan_en`` as its test enable, and ``rop_sync`` is the two-stage synchronizer.

Write path
----------

A tile has 256 blocks of 2x2 quads. Each slice holds its 32 blocks of two tiles in four banks: one buffer accumulates fragments while the other is encoded. The bank address is ``{buffer, block[4:0], quad[1:0]}``.

Tags. Each quad has a 2-bit tag in flip-flops, 2 buffers x 128 quads: CLEAR, COARSE or FINE. A FINE quad keeps pixel p in bank p. A COARSE quad keeps its one color in bank q, so a full coarse 4x4 fragment writes all four banks in one cycle, and a fine write into a COARSE quad finds the old color in bank q. A CLEAR quad holds the buffer's clear color and no bank word. A swap sets every tag of the new accumulating buffer to CLEAR in one cycle.

.. list-table:: Actions per quad
   :header-rows: 1

   * - write to the quad
     - CLEAR quad
     - COARSE quad
     - FINE quad
   * - all four pixels, full channel mask
     - write bank q, COARSE
     - write bank q
     - write bank q, COARSE
   * - all four pixels, partial mask
     - merge with clear color, write bank q, COARSE
     - read bank q, merge, write bank q
     - read four banks, merge, write four banks
   * - some pixels
     - fill from clear color, write four banks, FINE
     - read bank q, fill, write four banks, FINE
     - write the covered banks; read them first if the mask is partial

A quad whose four pixels are written is a coarse write whatever the fragment's rate. The result is the same as four pixel writes, and it needs one bank.

Pipeline. Edges of ``gpu_clk`` are counted from the edge that takes the fragment.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - decode, owner and split in the input cycle, written into the owner's queue
   * - 1
     - slice input register, fed by the queue head across the leg
   * - 2
     - tag lookup register, with forwarding from the grant stage and from a swap
   * - 3
     - grant, first bank access sampled by the SRAM
   * - 4 to 10
     - further steps of the same block command

A command's steps. ``bank_arb`` runs a block command as a list of steps, one a cycle.

1. The first step writes bank q of every quad that needs a single write of bank q with no read (a full quad with full mask, or a full quad with partial mask on a CLEAR quad), and reads bank q of every COARSE quad that is partly written or written with a partial mask. These use distinct banks. The step is left out when it has nothing to do.
2. Then each remaining quad, in quad order, takes one write step, preceded by one read step when it must read a FINE quad's banks.

The merged word is written in the cycle after the read, straight from the read data. Every command ends by edge 10:

.. list-table::
   :header-rows: 1

   * - fragment
     - steps
     - last bank write
   * - plain write, any quads
     - 1
     - edge 3
   * - fine write into a COARSE quad
     - 2
     - edge 4
   * - 4x4, four partly covered COARSE quads
     - 5
     - edge 7
   * - 4x4, partial channel mask on four FINE quads
     - 8
     - edge 10

Grant. The grant only reads the registered tags and step plan of the lookup register, so no tag lookup sits in the grant cycle. The plan is worked out for every tag value ahead of the tag read, and the input register and the FIFO head are looked up in parallel. A command stays in the lookup register until its last step, and later steps are decoded a cycle ahead into registers. Its tags are written as it leaves the lookup register, and the command looked up in that cycle takes them by forwarding. Writes to one quad therefore stay in order. A block write with a channel mask of 0 writes nothing and changes no tag.

Forwarding of write data. ``bank_merge`` keeps, for each bank, the last word written and its address. A read step of a FINE quad whose every read hits these registers is left out and the registers serve the data, so back-to-back masked writes to one pixel run at one command a cycle. The read of bank q in a first step always takes place.

Swap and tile start. A swap flips the accumulating buffer and clears its tags as it enters the lookup stage, so a write right behind it reads CLEAR. It leaves in the next cycle, once the command ahead has finished, and starts the encoder on the old buffer. A tile start sets the clear color of the accumulating buffer as it passes the lookup stage. Each buffer keeps its own clear color.

Encoder reads take the bank cycles that block commands leave free: a read is granted when none of its banks is used by the step of that cycle. After 32 refused cycles in a row the encoder gets the next cycle in which no command starts, so its longest wait is 39 cycles, behind an 8-step command. With a stream of commands that each use all four banks a slice then completes 32 in every 33 cycles, 970 per 1,000 cycles.

Encoder
-------

Classification pass. After a swap the encoder reads the encoding buffer quad by quad in address order, four pixels a cycle at ``ENCODE_LANES = 4``: a CLEAR quad needs no read, a COARSE quad one bank, a FINE quad four banks. It checks each pixel against the constant and plane rules of the Interface chapter as it goes, using a, b and c from quad 0 of the block, and sends each block's mode up as soon as the block's last quad is checked. A CLEAR quad takes its cycle without a read, so the pass takes 128 cycles at four lanes and 256 at two whatever the tags. At two lanes a FINE quad is read once and checked over two cycles. No range check of b and c is needed, because an exact plane over four pixels in a row already keeps them within -85 to 85.

Payload. A block's pixels are captured into a holding slot while the block is classified, when a slot is free and every earlier block has been captured too. A captured block's payload words are sent into the slice's drain FIFO at the top as soon as the drain credits allow, two words a cycle. When the slots are full the pass goes on classifying without capture. After the pass, a second pass reads again from the first block that was not captured (one quad for a constant or plane block, all four for a raw one) and sends the rest. With ``HOLD_SLOTS = 3`` and eight drain entries at the top, each slice keeps its first four raw blocks, which is what the raster-order drain needs before the second pass can start. The encoding buffer is freed when the last word has been sent.

Drain budget of a fully raw tile: the first mode is up about 10 cycles after the swap, the payload's 1,024 beats and the header's 4 then run at the AXI rate, and the last response arrives about 1,045 cycles after the tile end, against the target of 1,100.

Top level
---------

Fragment ports. ``frag_in`` decodes the footprint, the owner slice ``{by[0], bx[1:0]}``, the local block ``{by[3:1], bx[3:2]}`` and the 16-bit pixel mask in the input cycle, and ``distributor`` writes the command into the owner's queue at that edge. Each queue holds ``QUEUE_DEPTH = 4`` commands and takes one from each port in a cycle. Both ports' ready flip-flops require two free entries in every queue after the current edge. The head of a queue drives its leg with no further register, while the slice has a credit.

Tile sequencing. ``tile_seq`` takes a descriptor when the ``gpu_clk`` side has a configuration copy with enable set, sends a tile start with the clear color to all slices, and then opens both fragment ports. When both ports have delivered ``tile_end`` it waits until every slice has freed its encoding buffer and the packer has sent the previous tile's header, sends a swap to all slices, and starts the packer on the tile. The next descriptor is taken after that swap. The wait for the header keeps the single mode table from taking the next tile's modes while the previous header is unsent.

Throughput. The ports keep two fragments a cycle while each tile takes at least as long to accumulate as the tile before it takes to drain. With no competing writes in the slices and the AXI slave always ready, a fully raw tile drains in about 1,050 cycles, so the tile after it needs about 2,100 fragments for that. A tile shaded mostly at 2x2 and coarser accumulates faster than a raw one drains, and the ports then slow to the AXI rate. The three block modes and the 128-bit port set this bound. The target of 1,900 fragments per 1,000 cycles is measured on tiles of 2,400 fragments offered on both ports in every cycle at random quads over the whole tile (a slice writes one quad a cycle, so two fragments a cycle into one slice cannot be kept up), 60% at fine rates with random coverage, 30% at coarse rates fully covered and 10% at coarse rates fully covered with a partial channel mask, with the AXI slave always ready, so that each tile takes at least as long to accumulate as the tile before it takes to drain.

Under a stream of four-bank writes into one slice, that slice's encoder gets one cycle in 33 (Write path), and a fully raw tile then takes about 4,300 cycles to drain. Its 128 quad reads alone take 128 x 33 = 4,224 cycles. This still lies inside the next tile's accumulation, because the writes that hold the encoder back are that tile's.

Packer. The packer keeps the 256 modes of the draining tile and a drain FIFO of ``DRAIN_DEPTH = 8`` entries for each slice. It writes the payload in raster block order, starting with block 0 as soon as its mode is known, taking up to four words a cycle from the FIFO of the block's owner, and writes the header last. It issues the address of a 16-beat burst n once the words of the modes known so far reach 64(n+1), counting blocks of unknown mode as empty, and the shorter last burst and the header once all 256 modes are known. The word count of a drain entry follows from its block's mode, so the two-word flag of the link is not stored.

``axi_wr_master`` loads a new address only while the AW channel is empty, so it offers at most one address every two cycles, and sends the beats of a burst from the cycle after its address was taken. Responses are matched to bursts in issue order. ``header_sent``, ``tile_done`` and ``bresp_error`` come from flip-flops one cycle after their handshakes.

Measured in the packer's unit testbench (``tests/unit/packer_tb.sv``): a fully raw tile took 1,047 cycles from ``drain_start`` to its last response with an always-ready slave.

Configuration. The fabric side copies its RW registers whole into a holding register without reset and runs a four-phase request and acknowledge handshake through two-stage synchronizers. The ``gpu_clk`` side takes the holding register into its shadow registers when it sees the request. The copy runs again as soon as the previous one has ended, so after either reset the whole set is copied again without any special case. No copy is loaded at an edge at which ``fab_rst_n`` is sampled low, and the ``gpu_clk`` side carries the registered fabric reset through a synchronizer of its own and counts the shadow's enable only from the first copy that it takes after the reset, so that new tiles stop as the Interface chapter states (Clocks and resets). Status comes back the same way, and carries the ``gpu_clk`` side's ``synced`` flag for ``STATUS``.

The request and acknowledge synchronizers and the receiving side's acknowledge reset to 1, so after a reset of either side nothing is loaded or taken until the other side has been seen idle. The status sender also waits 16 ``gpu_clk`` cycles after its reset before the first load, because the fabric side may still take a request that the reset cut short up to three ``fab_clk`` cycles later. An error clear travels as a bit of the copy that is set when any write of ``CTRL.err_clear`` has not yet been sent, so several clears within one copy give one clear. The ``gpu_clk`` shadows read 0 until the first copy after a reset. ``ahb_hrdata`` is decoded from the registers in the data phase with no read-data register.

Measured in the unit testbench of the crossing: a register write reached the ``gpu_clk`` side within 9 ``fab_clk`` cycles, and status came back within 11, against 64.

Floorplan
---------

The slice is sized from its synthesized netlist after the scan swap: cells of 2,060 um2, four SRAMs of 351 um2 each and about 110 taps give 3,494 um2, which at 50% utilization needs a core of about 7,000 um2. Two SRAMs and their halos stacked in a column need more height than the square's side, so the slice keeps that height and is made narrower. Every side is a multiple of 0.768 um, the common period of the M5 pin grid (0.048 um) and the reserved pattern of M6 and M7 (every fourth track of 0.064 um), so every copy at the top sits on the top's reserved tracks. The slice measures 77.568 x 93.696 um.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - reason
   * - slice
     - 77.568 x 93.696 um
     - 50% utilization, two SRAMs stacked per column
   * - SRAM columns
     - west and east edges, two banks each
     - pins face inward, the west column mirrored
   * - slice pins
     - north edge, east half, on M5
     - faces the spine in both legs
   * - offset of the slices from the die edge
     - 1.536 um
     - four rows of margin, on the 0.768 um grid
   * - spine
     - 23.808 um
     - repeaters of the legs, the clock trunk and the queue heads
   * - channel between slices
     - 10.752 um
     - routing only, at most 12 um
   * - vertical leg width, corner square
     - 102.912 um
     - offset, slice width and spine
   * - horizontal leg height
     - 119.040 um
     - offset, slice height and spine
   * - bounding box
     - 456.192 x 536.832 um
     - four slices and four channels per leg
   * - L area
     - about 97,300 um2
     -

Slices 0 to 3 are stacked from south to north in the vertical leg and slices 4 to 7 run from west to east in the horizontal leg, all placed R0. The spine of each leg lies on its notch side, so the pins of the horizontal leg's slices face it directly and those of the vertical leg's slices reach it through the channel above each slice. The farthest slice pins are about 430 um from the inside corner, which a repeated M5 or M6 wire covers within the 450 ps of the leg.

M6 and M7 straps are single minimum-width wires (0.032 um) on the second and fourth tracks of each reserved period. A wider strap would need 0.072 um of spacing to a route on the reserved track, which the period does not leave.

The top's grid carries 206 mW, of which the eight slices draw 24.7 mW each, through the slices' own M6 supply pins. Over the middle of each slice a 15.36 um band of M7 straps, on the two free tracks of every reserved period, lands on those pins, so their current does not run along the thin pins. Above it an M8 mesh has a strap of each net every 5.376 um, and M9 straps in pairs carry the bumps, each 16 um pad being fed at five points. Of the 3% drop budget the slice takes 1% and the top 2%.

Clocking
--------

The ``gpu_clk`` root sits at the inside corner of the notch. A trunk runs along each spine on M6 and M7 and taps each slice's clock pin, and the corner logic is fed from the root. The tree is balanced by latency: each slice pin's own insertion delay, from the slice's timing model, is given to the tree builder, near taps get added delay, and every top-level register targets the latency of the slice flip-flops. The budget is 350 ps of insertion to the slice pins and 200 ps inside the slice, against 600 ps, with 100 ps of skew across all flip-flops of the die, measured flat. Inside the slice the trunk runs on M5 and M6 and only the last level to the flip-flops uses lower layers. SRAM clock pins join the register tree. ``fab_clk`` has its own small tree in the corner square.

The port budgets count from the mean clock arrival of the top's registers, with a minimum input delay of 0, so a register that captures from an input port must not be clocked much after that mean. From release 1.3 these registers hang on a branch of their own (``clock_ports``) beside the corner's, both driven from the root. The clock tree script finds them by tracing every ``gpu_clk`` input (fragment, binner and AXI ports and ``gpu_rst_n``) forward through logic to the first register, and finds 2,665 of the top's 8,319 ``gpu_clk`` registers, most of them in the distributor's queues. The branch keeps a strong buffer, whose edge scales with the corner's from SS to FF, and is padded like the others. Its last pad is sized so that the middle of its registers' arrivals lies 15 ps before the mean. The tolerance is that every port capture register is clocked within 50 ps of the mean, as the sign-off port skew check asks, and no more than 15 ps after it. On the 1.3 layout, with sign-off's extraction, the 1,985 fragment capture registers lie from 40.0 ps before to 3.6 ps after the reference at SS and from 26.8 ps before to 0.1 ps after it at FF, and every binner and AXI capture register lies at least 11 ps before it (``runs/r13.rst``).

From release 1.4 the top also balances its branches leaf by leaf. The tree builder leaves the registers of one branch up to 70 ps apart at SS, the registers behind clock gates earliest, and the die's skew then follows the earliest port capture register. Once the tree is built, each leaf driver of the corner and port branches, buffer or clock gate, is given the size that puts the mean arrival of its registers nearest the 90th percentile of its branch's leaves, and a leaf that no size brings within 15 ps of it gets one pad in front (``flow/dione_rop/clock_leaves.tcl``). A resized leaf changes its parent's load and moves its siblings, so every leaf is judged from its present arrival, in three passes. No size or pad may take the slew at the leaf's registers over 70 ps at SS, which keeps the clock pins within the 60 ps that sign-off allows at TT. The branches are then padded as wholes, and the port branch aims 5 ps before the mean, because its registers, measured flat, lie further before the mean than the placement estimates show.

Inside the slice each SRAM clock pin has a buffer of its own. Fed like a leaf of the register tree, that buffer's own delay put the SRAM clock 30 to 60 ps after the registers, which cost several hold buffers on each SRAM input against the SRAM's 50 ps hold time and delayed the SRAM read paths, the slice's longest. From release 1.4 the buffer is fed from the level of the tree and sized so that the SRAM clock arrives 20 ps before the registers' mean arrival at SS (``flow/rop_slice/sram_clock.tcl``).

Hold closure
------------

Hold is closed where it is measured. Global routing's wire estimates differ from the routed extraction by up to 25 ps on short paths, so the repair at placement and global route keeps only 10 ps of hold in hand. A scripted stage then repairs the detail-routed layout on its own extraction, at the slow, typical and fast corners together, once in the functional mode and once in the shift mode, to 5 ps of hold and 30 ps of setup, and the router takes the changed nets again (``flow/hold/routed.tcl``). Release 1.4 keeps 40 ps of setup at the top, because the flat reference among every register of the die lies 10 to 20 ps after the reference of a session with the slice models, on which the stage repairs.

Scan shift paths run from one register's output straight to the next one's scan input, so their hold slack is the clock-to-output delay less the clock skew between the two. After the clock tree is built the top's chains are stitched again (``flow/scan/reorder.tcl``). Each chain takes the leaf clusters of its clock from the latest arrival to the earliest, choosing the nearest cluster among those within 10 ps of the latest one left, so that no shift path captures more than about 10 ps after its launch. Release 1.2 stitched by location only and kept 35 ps of hold on every end, which took 11,444 buffers on the scan inputs alone.

Release 1.4 closes the slice's hold the same way. Its four chains are stitched again after its tree, each keeping its scan ports and the register that the stitch by location put last, next to its ``scan_out`` port, so that the path out of the slice stays short. Placement and global route keep 5 ps of hold. The routed stage repairs the slice at SS, TT and FF in both modes to 10 ps of hold and 5 ps of setup, because hold inside the slice reads up to 6 ps worse in the flat die than alone.

After the routed repair of both levels, logic with more than 80 ps of setup slack at SS moves to the next higher threshold voltage of the same footprint, SLVT to LVT and LVT to RVT at the top and LVT to RVT in the slice, and any cell left with less than 50 ps goes back (``flow/power/recover.tcl``). Clock tree cells, clock gates, registers and spares keep their flavour. The swap needs no new routing.

Sizing parameters
-----------------

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - meaning
   * - ``ENCODE_LANES``
     - 4
     - pixels checked a cycle, 2 or 4, set after trial synthesis
   * - ``HOLD_SLOTS``
     - 3
     - payload holding slots of the encoder, in blocks
   * - ``QUEUE_DEPTH``
     - 4
     - commands in each per-slice queue at the top
   * - ``SLICE_FIFO_DEPTH``
     - 4
     - command credits of a slice
   * - ``DRAIN_DEPTH``
     - 8
     - 64-bit entries of each drain FIFO at the top
   * - ``MAX_OUTSTANDING``
     - 8
     - AXI bursts waiting for a response
   * - ``STARVE_LIMIT``
     - 32
     - refused encoder cycles before a forced one

The first synthesis at full size counted 9,883 cells a slice (3,436 flip-flops) and 24,732 at the top (8,612 flip-flops), against estimates of 25,000 and 17,000 (``runs/trial.rst``). These counts are the planned sizes. The slice is smaller than estimated because its tags and holding slots are its only wide storage, and the top is larger because its eight drain FIFOs, eight command queues and the mode table are flip-flops. ``ENCODE_LANES`` stays at 4: at two lanes the encoder grew slightly, since its checks are cheap and two lanes add operand multiplexers.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - plan
   * - fragment to last bank write
     - 3 to 10 cycles by fragment kind, bound 10
   * - classification
     - 128 cycles at four lanes
   * - raw tile drain
     - about 1,045 cycles from tile end to the last response, with no competing writes in the slices and the AXI slave always ready, target 1,100
   * - slice port timing
     - 550 ps outside the slice each way for the leg; inputs and outputs registered at the slice edge
   * - clock
     - 600 ps insertion, 100 ps skew, across both levels
   * - IR drop
     - slice 1%, top 2%

Speed grades
------------

The block comes in two speed grades of the same RTL (release 1.1), ports, pins, pin order and outlines, so that a chip takes either grade with the same abstracts. Releases 1.0 to 1.4 are the 1.0 GHz grade. Release 1.5 is the 1.1 GHz grade, in which both levels are laid out again.

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - ``gpu_clk`` period at SS, 0.63 V, 100 C
     - 1,000 ps
     - 909 ps
   * - ``fab_clk``, scan shift
     - 400 MHz, 100 MHz
     - 400 MHz, 100 MHz
   * - OCV, setup and hold uncertainty
     - 5%, 30 ps, 8 ps
     - 5%, 30 ps, 8 ps
   * - fragment, binner, AXI and AHB-Lite port budgets outside the block
     - 450, 350, 500 and 1,100 ps
     - 450, 350, 500 and 1,100 ps
   * - bound on the configuration crossings
     - 1,000 ps
     - 909 ps
   * - ``gpu_rst_n`` outside the slice
     - 800 ps
     - 709 ps
   * - slice link (``dn_*``, ``up_*``) outside the slice
     - 550 ps
     - 550 ps
   * - scan ports in the functional mode, outside the block
     - 500 ps at the top, 550 ps at the slice
     - 500 ps at the top, 550 ps at the slice

The port budgets of the Interface chapter are absolute, so the share of each cycle inside the block falls by 91 ps. The constraints take the period from ``GPU_PERIOD_PS`` (the sign-off configurations of the grade give 909), with 1,000 ps when it is not set, so that releases 1.0 to 1.4 are built from the same files as before. Two bounds follow the period. The crossings in ``cfg_cdc`` are bounded by one ``gpu_clk`` period, because the receiving side takes a held word at least one of its own periods after the request arrives and ``gpu_clk`` is the faster clock. The slice keeps 200 ps of each cycle for the register beside its ``gpu_rst_n`` pin, and the rest goes to the top's port budget and its spread to the farthest slice, so the slice's budget is the period less 200 ps. The slice link and the functional scan budgets stay in picoseconds, because they cover wires along the leg and out to the pins, which the faster grade does not shorten.

The cycle figures stay as cycle counts (the 10-cycle fragment bound, 128-cycle classification, 1,100-cycle raw drain, and fragments and quads per 1,000 cycles). The testbench runs at the grade's period (``+period_ns``), and the workload energy is that of the same workload at that period.

The slice of the grade is laid out by the method of 1.4 at the grade's period and needs nothing more. The top takes three changes, which ``runs/g11.rst`` derives from its failing paths:

- After global route the leaves of the corner and port branches are balanced again on the global-route parasitics, the port branch's leaves to the latest of them, the port branch as a whole is padded to 5 ps before the mean of the top's registers, and timing is repaired again on the new arrivals (``flow/dione_rop/clock_routed.tcl``). Global route moved the arrivals of the tree by 30 to 70 ps against the placement estimates on which it was balanced, and the fragment inputs, whose budget is absolute, captured up to 72 ps before the budgets' reference.
- Setup repair takes 1 % of period as worth 10 % of area, where its default price stopped with ends still missing, closes the ends within reach, and keeps every port buffer.
- Each chain ends on the register nearest its ``scan_out`` buffer among those clocked within 10 ps of the chain's mean arrival, because the restitched chain otherwise ends on its earliest register, which drives a port and must meet the port skew limit of 5% of the period (45.45 ps at 909 ps).

Spare cells
-----------

Both levels carry groups of spare cells, so that a later logic change can be made in the metal layers alone. Each group holds the cells that a small fix usually needs, with its own tie-high and tie-low cell. Every input of a spare is on one of the two tie nets of its group, and every output is open.

.. list-table::
   :header-rows: 1

   * - kind
     - in a group
     - slice cell
     - top cell
     - inputs tied
   * - inverter
     - 2
     - ``INVx2`` LVT
     - ``INVx3`` SLVT
     - high
   * - buffer
     - 1
     - ``BUFx2`` LVT
     - ``BUFx4`` SLVT
     - low
   * - NAND2
     - 1
     - ``NAND2x1`` LVT
     - ``NAND2x2`` SLVT
     - low
   * - NOR2
     - 1
     - ``NOR2x1`` LVT
     - ``NOR2x2`` SLVT
     - high
   * - AND2
     - 1
     - ``AND2x2`` LVT
     - ``AND2x4`` SLVT
     - low
   * - OR2
     - 1
     - ``OR2x2`` LVT
     - ``OR2x4`` SLVT
     - high
   * - AOI22
     - 1
     - ``AOI22x1`` LVT
     - ``AOI22x1`` SLVT
     - high
   * - OAI22
     - 1
     - ``OAI22x1`` LVT
     - ``OAI22x1`` SLVT
     - high
   * - XOR2
     - 1
     - ``XOR2x1`` LVT
     - ``XOR2x2`` SLVT
     - high (slice), low (top)
   * - scan flip-flop
     - 2
     - ``SDFHx1`` RVT
     - ``SDFHx1`` RVT
     - low, all four inputs
   * - tie-high, tie-low
     - 1 each
     - ``TIEHIx1``, ``TIELOx1`` RVT
     - ``TIEHIx1``, ``TIELOx1`` RVT
     -

A group has 14 cells. The flavour and drive of the logic spares follow the cells that drive the worst setup paths of each routed level at the slow corner (``make spares-paths``, 300 paths a path group). In the slice 81% of those stages are RVT, 17% LVT and 2% SLVT, nearly all at x1 and x2, so the slice's spares are the faster of the two common flavours at those drives. At the top 59% are SLVT, 33% RVT and 8% LVT, with ``AND2x4``, ``INVx2`` to ``INVx4`` and ``BUFx3`` to ``BUFx6f`` on the long paths between units, so the top's spares are SLVT and one drive larger. A spare that joins a critical path is then no slower than the cells around it. The flip-flops are RVT, as are all flip-flops of both levels, and the tie cells are RVT because they switch nothing. Each logic spare's inputs are tied to the state in which its typical-corner Liberty gives the lower leakage (``make spares-leakage``): a NAND2 leaks 378 pW with its inputs low against 975 pW high, a NOR2 1,042 pW low against 287 pW high. The flip-flops' data, scan input, scan enable and clock are tied low, so they are in no scan chain and on no clock net.

The amount is between 1% and 2% of a level's placed standard cells, counting neither taps, fillers and decaps nor the spares themselves. The places follow from a reach: every register and logic gate of synthesis, wherever layout put it, must have a spare of every kind within 20 um in the slice and 30 um at the top. The distance is Manhattan, between cell centres. The repair's buffers and the clock tree are not counted, because a fix reconnects logic, not buffers.

Groups are placed on a lattice whose nodes lie two radii apart along rows that are one radius apart, every other row shifted by one radius, so no point is farther than the radius from a node. The radius is the reach less 2.5 um for the spread of a group's cells once legalized and less the size of the bins in which targets are counted (1 um in the slice, 2 um at the top), which gives 16.5 um in the slice and 25.5 um at the top. Nodes over no target are dropped, nodes over a macro or off the rows move to the nearest free row, and targets then left uncovered get a group of their own. Of 16 lattice offsets the one that needs the fewest groups is kept.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - share of placed cells
     - reach
   * - ``rop_slice``
     - 13
     - 182
     - 1.52% of 11,948
     - 20 um
   * - ``dione_rop``
     - 36
     - 504
     - 1.17% of 42,954
     - 30 um

In the slice the logic lies between the two SRAM columns, 54.6 um wide and 93.7 um tall. Its 13 groups stand in seven rows 16.5 um apart, which alternate between two groups (x 25.8 and 58.8 um) and one in the middle (x 42.3 um), with a group at a column's inner edge (x 12.4 or 65.0 um) where the logic reaches it. At the top each spine is 23.8 um wide, about one radius, so its groups stand at its two edges, alternately, every 25.5 um along it: 15 groups in the vertical leg and 9 in the horizontal one, whose northern edge holds logic only as far as the write packer reaches. The corner square, which holds the front end, the sequencer, the AXI master and the registers, takes 12 groups. The channels between slices are for routing only and hold no logic, so the groups of the spine serve their mouths and no group is placed in them.

The groups are added to the routed databases of release 1.0 (slice) and 1.1 (top) by ``flow/spares/insert.tcl``. Around each group the fillers and decaps are taken out in a window that grows until they cover four times the group's area and four gaps can each take a scan flip-flop with its padding, because the dense spine leaves only short gaps between the cells that stay. The spares are legalized with every other cell locked and with the padding rule (one site each side of a cell with five or more signal pins). Only the tie nets are routed, on M2 and M3, and the windows are filled again.

RTL freeze
----------

The RTL is frozen at commit be01b76. Both levels were taken from it to GDS and through sign-off. A later change to the RTL needs a reason from a sign-off report, a review finding or a failing test, and is made as an ECO with its own sign-off configuration.

Release 1.1 changes the top's RTL by one ECO (``eco/rtl.patch``). ``cfg_cdc`` gives the tile sequencer a signal that is high in the cycle before a configuration copy loads the ``gpu_clk`` shadows, and ``bin_tile_ready`` is low in the cycle after that edge (finding E1). The released sources stay as they are, and the patch is applied to a copy in the build folder. The slice is unchanged.

Release 1.2 adds the spare cells to the routed slice of 1.0 and the routed top of 1.1. The RTL, the netlists of synthesis and every existing cell, wire and pin stay as they are.

Release 1.6 changes the top's RTL again, by ECO 3 on the routed top of 1.4 (``eco/rtl-eco3.patch``, applied after the patch of 1.1). The copy sender's load also takes the ``fab_rst_n`` port. ``cfg_cdc`` carries its registered fabric reset into ``gpu_clk`` through a ``rop_sync`` and keeps a flip-flop, ``config_current``, that is cleared while the synchronizer reads the reset and set by the next copy taken, and ``bin_tile_ready`` also takes it (findings E4 and E5). The slice is that of 1.4.
