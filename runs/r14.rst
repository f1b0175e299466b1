Hold closure in the slice (release 1.4)
=======================================

Release 1.4 lays both levels out again. The slice is laid out from its synthesis of release 1.0 and the top from the netlist of release 1.1, with the ports, pins, pin order and outline of the 1.2 slice and the 1.3 top, so the chip's abstracts do not change. The RTL, the testbench, the constraints and the lock are those of 1.3. ``make signoff`` still rebuilds 1.0 to 1.3 to the DEF files of the 1.3 release.

Account of the 1.2 slice
------------------------

``make hold-account-slice`` reads the routed slice of 1.2 with sign-off's extraction (``build/hold-account/account-slice-1.2.txt``). It holds 1,259 hold buffers (98.6 um2), 1,096 of them inserted after the clock tree and 163 at global route, both with a margin of 15 ps.

.. code-block:: text

   start of the worst FF hold path   buffers   um2   to SI   to D   to SE   to SRAM input
   link ports (dn_*)                      54    4.2            54
   gpu_rst_n                               2    0.2             2
   scan_en                                 2    0.1                     2
   scan_in                                11    1.0      11
   SRAM outputs                            0
   registers                            1190   93.0     818                          372
   all                                  1259   98.6     829    56       2            372

For the hold without the buffers the account takes them out in the session and joins their nets, which then take placement estimates, while every other net keeps the sign-off extraction. At FF 90 ends miss in the functional mode and 94 in the shift mode, the worst by 29.4 ps. They are the four chain heads behind ``scan_in`` (-29.4 to -16.6 ps), ``gpu_rst_n`` into ``rst_n`` (-8.9 ps) and 85 of the 168 SRAM input pins (worst -16.6 ps, ``u_bank0.u_ram/wd_in[12]``). Of the 822 scan inputs behind buffers only those four miss, and 599 have 10 ps or more without them. Only 265 of the 1,259 buffers reach an end that misses without them. The rest were inserted for the 15 ps margin.

Two causes stand out. The SRAM clock pins each have a buffer of their own, fed like a leaf of the register tree, and that buffer's delay (65 ps at SS into the SRAM's clock pin) put the SRAM clock 34 ps after the launching registers at FF and 64 ps after them at SS. Against the SRAM's 50 ps hold time that cost two to three buffers on each SRAM input. And the chains were stitched by location before the tree, as the top's were before 1.3.

Fix
---

All changes are in the variant ``r14`` of each level's flow (``flow/slice_r14.mk``, ``flow/top_r14.mk``), which the base flows do not take.

- The SRAM clock buffer of each bank is fed from the level of the tree and sized so that its SRAM's clock arrives 20 ps before the registers' mean arrival at SS (``flow/rop_slice/sram_clock.tcl``, Specification, Clocking). On the first run the buffers took BUFx2 to BUFx8 from the root net or the second level, and landed within 1.6 ps of the aim.
- The slice's four chains are stitched again after its tree by ``flow/scan/reorder.tcl``, with the window of 10 ps of the top's. Each chain keeps its scan ports and its last register of the stitch by location, next to its ``scan_out`` port. Each chain still holds 859 registers (``make handoff`` describes them).
- Placement and global route keep 5 ps of hold, and the routed stage of 1.3 (``flow/hold/routed.tcl``) repairs the slice at SS, TT and FF, in the functional mode and then the shift mode, to 10 ps of hold and 5 ps of setup.
- A leakage recovery stage follows the routed repair at both levels (``flow/power/recover.tcl``, Specification, Hold closure).
- The top is laid out by the method of 1.3 on the views of the 1.4 slice. The leaf drivers of its corner and port branches are sized, and shallow leaves padded, towards the 90th percentile of their branch, within the clock slew limit (``flow/dione_rop/clock_leaves.tcl``, Specification, Clocking). The port branch aims 5 ps before the mean instead of 15, the routed stage repairs setup to 40 ps instead of 30, and ``scan_en`` gets its port buffer before the repair after the tree.
- The spare stage of 1.2 places the 13 and 36 groups again. On the top its lattice now covered the targets with 37 groups, so a layout that the lattice covers with more groups than the plan loses the group whose removal leaves the smallest largest gap (there 25.4 um).

Runs
----

Each run was judged at global route and on the routed layout with the project's own checks (``make r14-checks``) before the next. A slice run to its views takes about a minute and a top run about four.

Slice 1, chains stitched again and the margins above, SRAM clocks as in 1.2: 307 hold buffers after the tree and 238 at global route. Of these 545, about 400 lay on paths into SRAM inputs, and the SRAM clocks still arrived 30 to 64 ps after the registers. Judged at global route.

Slice 2, with the SRAM clocks aimed 20 ps before the mean: 48 buffers after the tree and 100 at global route. With a routed margin of 5 ps the routed stage added none (148 in all), and the routed extraction gave +6.9 ps of hold at FF. The margin was raised to 10 ps (293 buffers), and the whole sign-off passed but the record (setup +32.9 ps, hold +15.1 ps, 24.669 mW, 2,139.7 um2). The flat check over both levels then failed on ``scan_out[1]`` by 85.4 ps: the restitched chain ended 264 ps inside the slice from its ``scan_out`` buffer.

Slice 3, each chain keeping its last register: 324 hold buffers, flat timing clean. The whole sign-off failed its power goal, 24.696 mW against 24.69, with setup +17.4 ps on the path from ``gpu_rst_n`` into ``rst_n``, where the routed stage had put a delay cell. A run with a routed margin of 5 ps (153 buffers, setup +44.4 ps, hold +9.0 ps) read 24.695 mW, so the power did not lie in the hold buffers. The 324 hold buffers draw 10 uW of the slice's 1.38 mW outside the SRAMs.

Slice 4, released: the recovery stage moved 1,847 LVT cells to RVT (22 taken back) and the slice read 24.688 mW.

Top A, leaf sizing towards the 90th percentile, on slice 2: the corner registers still spread 419 to 473 ps at SS on placement estimates, because the early leaves were small ones a level higher in the tree, which no size moves. Judged at global route.

Top B, with one pad before such leaves: the corner registers 441 to 473 ps on estimates. Flat, the skew was 85.6 ps at SS and 81.8 ps at FF, the earliest register a port capture register at 435.4 ps, and the port registers lay 9 to 39 ps before the mean of the top's registers with their lead of 15 ps.

Top C, lead 5 ps: flat skew 69.4 and 76.8 ps, but setup failed flat on ``scan_out[1]`` (slice 2's chain end) and by 4.8 ps on ``frag0_valid`` into the distributor. The flat reference, chosen among all registers of the die, lies 10 to 20 ps after the reference of a session with the slice models, on which the routed stage repairs, so the routed setup margin was raised to 40 ps.

Top D, on slice 3, with a last pad on the corner's branch as on the port branch: the corner moved 20 to 30 ps later and the skew at SS rose to 117.5 ps. The pad was dropped.

Top E: skew 90.8 ps at SS, flat setup +14.8 ps.

Top F, port lead 0 and leaf target at the 75th percentile: the port registers spread 406 to 477 ps on estimates and the skew at SS was 113.1 ps. Each leaf had been judged against its arrival from before its siblings were resized, and a resized sibling changes the parent's load.

Top G, leaves judged again from their present arrival in three passes, lead 5 ps: skew 88.3 ps at SS and 73.6 ps at FF, flat setup +31.8 ps, 1,059 hold buffers.

Top H, with the recovery stage on both levels: 18,502 SLVT cells to LVT and 27,651 LVT cells to RVT at the top. Skew 82.3 ps at SS and 76.0 ps at FF, flat setup +26.0 ps and hold +6.0 ps at FF, 742 hold buffers. The whole sign-off failed its port buffer check: repair after the tree had left a register's SE pin on the ``scan_en`` port's own net (``1 ports meet logic with no buffer or pad between: scan_en``). The flow's port buffering passes over ``scan_en``, which case analysis holds, so the port now gets its buffer before that repair, as the slice's does.

Top I: the same tree, skew 82.3 and 74.7 ps, 952 hold buffers. The whole sign-off failed the clock slew limit at TT, 103.9 ps against 60 at 4,355 of the 8,612 register clock pins: the leaf sizing had given full leaves BUFx2 drivers to delay them.

Top J, released: no leaf size or pad may take its registers' clock-pin slew over 70 ps at SS (``CLOCK_MAX_SLEW``). The corner branch took 116 pads and 91 resized leaves instead of 11 and 281. Skew 86.8 ps at SS and 77.7 ps at FF, flat setup +35.7 ps, flat hold +11.4 ps at FF, 739 hold buffers. The recovery stage moved 14,162 SLVT cells to LVT and 24,316 LVT cells to RVT. A partial sign-off (clocks, electrical, slack, power, frozen) passed with 205.89 mW, and the whole run followed.

Hold buffers by stage (``make hold-stages``):

.. code-block:: text

   stage                      1.2 slice   1.4 slice   1.3 top   1.4 top
   after the clock tree            1096          49       258       222
   global route                     163         104       602       476
   routed, functional mode            -         171       140        41
   routed, shift mode                 -           0         0         0
   kept                            1259         324      1000       739

One buffer of the 1.3 top, inserted after the tree and taken out at global route, is not counted.

Results
-------

Figures of the whole sign-off runs of ``rop_slice-eco2`` and ``dione_rop-r13`` (the 1.3 release build) and of ``rop_slice-r14`` and ``dione_rop-r14`` (``SIGNOFF PASS rop_slice-r14: 29 passed`` and ``SIGNOFF PASS dione_rop-r14: 30 passed``, recorded in ``runs/signoff.csv``), written by ``make r14-table`` (``scripts/release_table.py``). The same rule in the release clone of f7302f3, on the runs of ``make signoff`` there, wrote the same table. The cells of layout are counted by their instance names in the hand-off DEF. The DRC sample is the sign-off command's default, the same windows in both releases of a level.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 slice
     - 1.4 slice
     - 1.3 top
     - 1.4 top
   * - placed cells (no taps, fillers or decaps)
     - 12,134
     - 11,211
     - 32,664
     - 32,999
   * - cells of layout: hold repair
     - 1,259
     - 324
     - 1,000
     - 739
   * - cells of layout: setup repair
     - 556
     - 532
     - 5,580
     - 5,954
   * - cells of layout: clock tree
     - 162
     - 162
     - 558
     - 702
   * - cells of layout: port buffers
     - 138
     - 138
     - 463
     - 472
   * - cells of layout: slew, capacitance and fanout repair
     - 0
     - 0
     - 138
     - 183
   * - cells of layout: spares
     - 182
     - 182
     - 504
     - 504
   * - cell area, um2
     - 2,218.64
     - 2,142.09
     - 5,551.07
     - 5,607.23
   * - power, mW
     - 24.687
     - 24.688
     - 205.896
     - 205.888
   * - power without the blocks and SRAMs inside, mW
     - 1.378
     - 1.378
     - 8.396
     - 8.385
   * - leakage, clock power, mW
     - 0.561, 0.594
     - 0.571, 0.598
     - 0.431, 2.065
     - 0.351, 2.202
   * - setup, func, SS / TT / FF, ps
     - +14.0 / +62.9 / +88.3
     - +17.4 / +68.7 / +91.1
     - +40.0 / +168.9 / +232.1
     - +36.8 / +154.4 / +204.4
   * - setup, shift, SS / TT / FF, ps
     - +4180.9 / +4444.4 / +4585.1
     - +4177.3 / +4440.7 / +4579.3
     - +786.8 / +860.8 / +900.1
     - +811.0 / +877.5 / +911.7
   * - hold, func, SS / TT / FF, ps
     - +39.9 / +24.0 / +11.4
     - +32.5 / +19.4 / +12.8
     - +22.6 / +16.6 / +11.0
     - +23.7 / +17.3 / +10.8
   * - hold, shift, SS / TT / FF, ps
     - +39.9 / +24.0 / +11.4
     - +32.5 / +19.4 / +12.8
     - +22.6 / +16.6 / +11.0
     - +23.7 / +17.3 / +10.8
   * - clock skew, port skew (sign-off), ps
     - 18.2, 11.2
     - 19.9, 12.2
     - 87.9, 47.7
     - 83.5, 53.2
   * - static IR drop, worst net
     - 0.369%
     - 0.369%
     - 1.505%
     - 1.506%
   * - wire length um, vias
     - 87,635, 135,215
     - 88,193, 130,139
     - 535,780, 415,240
     - 553,850, 464,799
   * - DRC windows judged, markers
     - 36 of 80, 0
     - 36 of 80, 0
     - 497 of 2484, 0
     - 497 of 2484, 0

The own checks (``make r14-checks``) passed on both 1.4 layouts:

.. code-block:: text

   figure                                   1.2 slice / 1.3 top     1.4
   flat setup, SS / FF                      +31.0 / +202.2 ps       +35.7 / +204.5 ps
   flat hold, SS / FF                       +22.5 / +11.6 ps        +23.9 / +11.4 ps
   skew over the die, flat, SS / FF         97.6 / 73.0 ps          86.8 / 77.7 ps   (target 90, limit 100)
   insertion delay, flat, latest at SS      546.6 ps                526.6 ps
   SLVT share, top / slice / die            -                       8.2% / 1.7% / 3.4%
   hold buffers, slice / top                1,259 / 1,000           324 / 739
   spare check, worst reach, slice / top    17.8 / 27.6 um          17.6 / 27.4 um   (limits 20 / 30)
   scan shift, four-state reset, bumps      pass                    pass

The slice gained 3.4 ps of setup at SS. Its worst path is ``gpu_rst_n`` into ``rst_n`` in both releases, and in 1.4 it holds a delay cell that the routed stage put there for the 10 ps of hold. The top lost 3.2 ps at SS against 1.3, less than the 10 ps that would need explaining. The first path of its SS setup report runs from ``u_cfg_cdc.status_hold[23]`` to ``u_cfg_cdc.fab_tile_count[4]``, a bounded path across the clock crossing, where 1.3's ran from ``u_cfg_cdc.config_hold[97]`` to ``u_cfg_cdc.cfg_clear_color[12]``. Its power outside the slices fell by 11 uW (leakage 0.431 to 0.351 mW) while its clock power rose from 2.065 to 2.202 mW with the pads of the leaf balancing. The slice's power rose by 1 uW, and its leakage from 0.561 to 0.571 mW. The account of the threshold-voltage mix by stage (Threshold-voltage mix and leakage by stage) places the whole rise of leakage in the slice's SLVT cells, 188 against 33 in 1.2, which leak 11.7 uW more, while the 935 hold buffers fewer save 1.3 uW. Both slices leave placement with the same 240 SLVT cells. The repair after the tree took 222 of them out in 1.2 and 42 in 1.4, and the recovery stage moves LVT cells only. Of the 1,847 cells that it moved, 1,261 are fill and decap cells, so 586 logic cells went from LVT to RVT.

Flat, against the mean of the top's registers, the port capture registers lie from 32.6 ps before to 4.9 ps after it at SS and from 20.1 ps before to 1.9 ps after it at FF, within the Specification's tolerance of 50 ps before and 15 ps after. The die's earliest register at SS is a clock-gated corner register (444.8 ps) and its latest one of the write packer's FIFO entries (526.6 ps), the tail of the gated corner registers, whose routed spread is about twice the estimate on which the leaves were balanced.

On the views of 1.4 the hand-off's port form puts the slice's models within 0.8 ps of the flat design on ``gpu_rst_n`` and ``scan_in`` at SS, TT and FF (``make r14-handoff-compare``, Integration notes).

Not done
--------

- The ``fab_clk`` registers that capture from the AHB-Lite ports are not on a branch of their own. Flat hold on those ports is the top's lowest, +6.0 ps at FF.
- The leaf balancing works on placement estimates, and the routed spread of a branch is about twice that of the estimate. A balance on the routed layout was not tried.
