The 1.1 GHz grade (release 1.5)
===============================

Release 1.5 lays both levels of 1.4 out again at a ``gpu_clk`` period of 909 ps, from the same netlists (the 1.0 synthesis of the slice and the 1.1 synthesis of the top), with the ports, pins, pin order and outlines of 1.4. The constraints take the period from ``GPU_PERIOD_PS`` (Specification, Speed grades). The flows are the variants ``g11`` of each level (``flow/slice_g11.mk``, ``flow/top_g11.mk``), built on those of 1.4, and ``make signoff`` still rebuilds 1.0 to 1.4 from the same files.

Paths at 909 ps
---------------

The routed 1.4 layouts were first timed at 909 ps with sign-off's extraction at SS, and the endpoints within 20 ps of failing sorted by the start and end of their worst path.

.. code-block:: text

   slice 1.4 at 909 ps: WNS -73.6 ps, TNS -1.10 ns, 68 endpoints under +20 ps
   -73.6    1  gpu_rst_n -> rst_n                                       port budget (800 of 909 ps outside) and a hold delay cell
   -30.6    4  u_encoder.pixels -> u_plane_check.accumulated             logic depth
   -25.9    7  u_encoder.drain_entry -> up_drain_data                    logic depth
   -22.0   32  u_encoder.pixel_item -> u_encoder.mode_table              logic depth

   top 1.4 at 909 ps (slice models of 1.4): WNS -54.2 ps, TNS -12.8 ns, 1,346 endpoints under +20 ps
   -54.2    9  u_distributor head -> u_slice3/dn_color                   wire between units, to the far slice
   -43.3    4  u_slice3/scan_out -> u_slice4/scan_in                     wire between slices, scan in the functional mode
   -41.5  112  u_write_packer.current_slice -> beat_data                 logic depth
   -40.5  129  u_slice3/up_drain_data -> u_write_packer FIFOs            wire between units
   -42.3    8  u_tile_seq.tile_payload_base -> payload_addr              logic depth (adder)
   -16.2  362  frag0_quad_x -> u_distributor queues                      port budget

The slice's only port class is the reset. Its budget of 800 ps is the period less the 200 ps that the slice keeps for the register beside its pin, and the Specification now derives it from the period (709 ps at the grade). The rest are paths inside the encoder and the tag array that a layout made for 1,000 ps left 20 to 30 ps short, so the slice was first laid out again by the method of 1.4 at 909 ps. At the top every class of the list appears, and the fragment inputs into the distributor's queues, the most numerous, pay for the whole difference of the period because their budget is absolute.

Slice
-----

Run 1, released: the slice flow of 1.4 at 909 ps. Global route closed with +35.8 ps on the router's estimate, the routed stage added 83 hold buffers in the functional mode and none in the shift mode, and recovery moved 1,507 LVT cells to RVT. The whole sign-off run of ``rop_slice-g11`` passed every check but the record, which needs a row of its own (setup +19.5 ps at SS, hold +14.1 ps at FF, 2,143.52 um2, 25.961 mW, 214.34 nJ of workload energy). The slice's LEF and pin order equal those of 1.4 byte for byte, which ``make slice-g11-views`` compares.

Top
---

Run A: the top flow of 1.4 at 909 ps on the 1.5 slice. At global route 1,946 endpoints missed, by -132.2 ps at worst and -46.0 ns in all. 1,700 of them were fragment inputs into the distributor's queues, then ``scan_out`` in the functional mode (-125.3 ps, 4 ends), the write packer's FIFO reads into ``beat_data`` (-103.8 ps), the reset fanout in the write packer (-73.8 ps), the distributor's heads into the slices' ``dn_*`` pins (-61.5 ps) and the tile sequencer's adders (-35.4 ps). The worst input path captured at a port register clocked 72 ps before the budgets' reference (393 against 465 ps), though at the tree, on placement estimates, the port branch lay 10.9 ps from its aim of 5 ps before the mean. Global route had moved the arrivals by 30 to 70 ps, differently on each branch.

Run B: the leaves of the corner and port branches, and then the port branch as a whole, are balanced again after global route on its parasitics, and timing is repaired again on the new arrivals (``flow/dione_rop/clock_routed.tcl``). At global route 578 endpoints missed, by -111.9 ps at worst (``scan_out[0]``) and -6.8 ns in all. The whole layout then passed every check of a partial sign-off run but slack: setup -24.8 ps at SS, 57 ends from ``frag1_rate[1]`` into the distributor's queues, and -8.4 ps on three ``scan_out`` ends. The worst input path captured at a leaf of the port branch 23 ps earlier than the reference register's, and the repair had stopped, by its own report, because a further step was not worth its area at its default price (1 % of period against 1.2 % of area).

Runs C and D gave the router a higher effort and then the lower price through its environment. Neither changed the repair after the tree to the last digit, so both were stopped, and the price is now set in the session before each repair (``repair_prices`` in ``tools/layout_hooks.tcl``). Run E stopped at the routed stage, whose session set the price before a design was read.

Run F: the port branch's leaves are raised to the latest of them on the global-route parasitics (``CLOCK_LEAF_PORT_TARGET = 100``), and repair after the tree, at global route and on the routed layout takes 1 % of period at 10 % of area and closes the ends within reach. The repair after the tree ended at -18.6 ns instead of -33.7 ns. The partial sign-off passed slack at every corner and mode (setup +8.1 ps, hold +2.6 ps, 217.89 mW), and failed two checks. The repair had taken out the buffers of ``frag0_color[22]`` and ``frag0_color[25]`` (``2 ports meet logic with no buffer or pad between``), and the register that drives ``scan_out[4]``, the last of the restitched chain and its earliest, lay 52 ps before the mean at SS against the port skew limit of 5% of the period (45.45 ps).

Run H: the repair keeps the port buffers, and the top's chains end on the register nearest their ``scan_out`` buffer among those clocked within 10 ps of the chain's mean (``SCAN_REORDER_END_WINDOW``, ``flow/scan/reorder.tcl``). The partial sign-off (slack, clocks, electrical, power) passed: setup +8.7 ps, hold +9.3 ps, 218.01 mW. The project's own checks failed twice. Flat setup at SS was -29.1 ps on ``scan_out[2]`` in the functional mode, from the far slice's last register (97.8 ps clock to output and 52.8 ps in the slice's ``BUFx2`` scan output buffer) across the die, and the flat skew at SS was 96.2 ps against the grade's 90 ps, from a register of the mode table behind a clock gate (423.5 ps) to a register of ``u_slice1`` (519.8 ps).

Run I: the slice's scan outputs take 700 ps outside the slice in the grade, the top's port budget of 500 ps and 200 ps across the top, instead of the 550 ps of the slice link (``SLICE_SCAN_OUT_PS``), so that the slice's own repair speeds up the last register and buffer of each chain. The slice passed the partial sign-off again. At the top, clock gates that drive their registers directly took pads too, up to two a leaf, in the tree's balance and in the balance after global route. Global route then saw the top's registers from 426.7 to 579.8 ps, and the run was stopped.

Run J: the pads in front of clock gates only in the balance after global route. The top's registers still spread from 417.3 to 534.8 ps at global route, with a tree of 368 leaves against 338 in run H, and the flat skew at SS was 100.3 ps. Flat setup was -8.9 ps at SS on ``u_tile_seq.st_busy`` and six ends in the distributor's queues and the AHB-Lite slave. The rules report failed on a pad's net in front of a clock gate, routed on M2, which the trunk layers of the tree had not been given. The pads in front of clock gates were taken out again.

Run K: the top of run H on the slice of run I, and after global route each slice's tap takes the size that puts the slice's latest flip-flop, at the tap's arrival plus the insertion delay of the slice's timing model, nearest the top's latest register. The top's tree on this slice was that of runs I and J, not that of run H: 368 leaves on the corner branch against 338, 98 pads in the tree's own balance against 24, and after global route the corner's leaves from 408.1 to 525.9 ps against 422.4 to 491.4 ps. The taps all went to the weakest size towards a top register at 534.7 ps. Stopped at the routed stage.

Run L: run K, and the balance after global route takes out a pad of the tree's balance in front of a leaf that lies more than 15 ps after the target. It took out 6 pads, and the corner's leaves still ended from 416.0 to 510.7 ps. The flat skew was 131.1 ps at SS and 98.0 ps at FF. The late leaves of this tree are not padded ones, and no size of their own driver brings them in.

Runs I to L changed the slice and so the top's tree, and each tree came out worse after global route than that of run H. Run M therefore rebuilds run H: the slice of run 1 and the top flow of run H, with none of the changes of runs I to L. Its DEF equals that of run H byte for byte. It holds 2,508 hold buffers (``make hold-stages``): 254 from the repair after the tree, 1,948 from global route and 306 from the routed stage. Global route inserts them once the port branch lies at the mean of the top's registers, on the short input paths whose minimum delay at the port is 0.

Run N: run M with no hold margin before routing, so that the routed stage repairs on the extraction. Global route still inserted 2,425 buffers and the routed stage 151 (2,660 in all), because the port branch came 1.5 ps after the mean instead of 5 ps before it. Run M is kept.

Where the hold buffers of run M lie: each of its 2,508 hold buffers was timed on sign-off's extraction of run M, the worst hold path through it at FF and at SS in the functional mode (an ad-hoc script in the working build, not kept). At FF 1,780 of them lie on paths with 40 ps of hold or more, 534 on paths with 30 to 40 ps, and 21 under 20 ps; at SS 2,498 lie on paths with 40 ps or more. By the start of that path, 918 lie on paths from registers of the distributor, 537 from fragment inputs, 451 from the tile sequencer, 327 from the write packer (206 of them on its scan links), 113 from the configuration crossing, 143 from AXI, AHB-Lite, binner, reset and scan inputs and 14 from other registers; 5 lie on no timed path; 253 of all end on a scan input. A typical one, ``u_tile_seq.tile_payload_base[14]`` on the port branch (221.8 ps at FF) into ``u_tile_seq.payload_addr[14]`` on a padded leaf of the corner branch (262.4 ps), passes three ``BUFx4`` hold buffers of 16.6 ps each and keeps 43.4 ps. The global-route stage of run M repaired hold before the balance that follows it: 94 ends failed its margin of 10 ps, and it inserted 1,482 hold buffers on the tree of that moment, whose corner leaves spread over 69 ps; the balance then moved the leaves and the repair after it inserted 891 more. The buffers of the first repair were not taken out once the arrivals they were sized for had moved.

Run O: the global-route stage makes no repair of its own (``SKIP_INCREMENTAL_REPAIR``), and the repair of design rules and timing runs once, after the balance. It inserted 2,030 hold buffers at once, for 129 ends under the margin, and setup at global route ended at -90.5 ps (``scan_out[2]``, -95.4 ps), against -1.8 ps in run M. Repair on the balanced tree needs as many buffers as the two repairs of run M together, so the need at global route is real on its estimate, and the surplus appears only against the routed extraction. Run O was stopped at global route and its change taken back.

Run P: the routed stage takes out, before its own repair, each hold buffer whose worst hold path keeps 10 ps at SS, TT and FF without it (``trim_hold_buffers`` in ``tools/layout_hooks.tcl``, ``HOLD_TRIM_KEEP`` in ``flow/hold/routed.tcl``, ``G11_TRIM_KEEP`` in ``flow/top_g11.mk``): at FF against the buffer's early delay, at SS and TT against its late delay at SS, which over-states it there. The router then takes the changed nets again, and the routed repair follows on the new extraction as before. Tried on the routed layout of run M (before the routed stage, 2,202 hold buffers):

.. code-block:: text

   keep    taken out   kept    put back by the routed repair   hold buffers   cell area before spares
   run M   -           2,202   306                             2,508          5,920.8 um2
   10 ps   1,649       553     849                             1,402          5,812.6 um2
   20 ps   1,409       793     564                             1,357          5,817.0 um2 (movable area, +4.3)
    5 ps   1,810       392     1,116                           1,508          5,815.0 um2 (movable area, +2.3)

With 5 ps the estimate left hold at -6.2 ps and the repair put back more than it saved. The buffers that the routed repair puts back are its padding of ends that meet hold narrowly, for coupling and variation (775 ends at 10 ps). A fourth trial also gave the routed repair its recovery of area for setup slack: in the functional mode it gained 1 um2, and in the shift mode, where the functional paths lie under the shift clock, it took 363 um2 on paths that the functional mode needs, so it was stopped and is not used. The flow keeps 10 ps. In the release run of 1cc7397 the trim had taken out the hold buffers of four fragment inputs (``frag0_color[0]``, ``frag0_color[5]``, ``frag0_color[11]``, ``frag1_mask[0]``) that were the only buffers between the port and its logic, and the sign-off command's port-buffer check failed on them. Since 4c791c8 the trim keeps every hold buffer on a port's net (35 of the 2,202). The released layout of run P then holds 1,379 hold buffers: 1,639 of 2,202 taken out, 563 kept and 816 put back by the routed repair, and its cell area is 5,886.4 um2 with the spares. In the trial on run M, hold buffers after the trim were: 1,241 ``BUFx2`` and delay cells (``HB1xp67`` to ``HB3xp67``), 13 ``BUFx3``, 135 ``BUFx4`` and 13 larger ones, 95.5 um2 in all against 203.2 um2 in run M.

Clock balance on routed estimates
---------------------------------

The top's leaves are balanced twice, on placement estimates when the tree is built and again after global route on its parasitics (``clock routed`` and ``clock leaves`` lines of the stage logs of run M). The spread of the leaves' mean arrivals at SS on each estimate:

.. code-block:: text

   estimate                         corner branch leaves     port branch leaves    top's registers, mean, port registers' mean
   placement, after the tree's balance   303.5 to 355.4 ps    315.4 to 329.8 ps     404.1 to 482.0 ps, 448.3 ps, 433.6 ps
   global route, before its balance      422.4 to 491.4 ps    428.2 to 456.9 ps     416.9 to 489.1 ps, 467.5 ps, 449.7 ps
   global route, after its balance       424.2 to 489.0 ps    443.0 to 461.1 ps     416.9 to 489.1 ps, 474.1 ps, 469.6 ps

Global route widened the corner's leaves from 52 to 69 ps and moved them 119 ps later, and moved the port branch 16 ps further behind the mean than the placement estimate showed. The balance after global route resized 89 corner leaves and 16 port leaves, padded 112 and 23, and put one more pad (``BUFx6f``) in front of the port branch, which brought the port registers' mean from 17.8 ps to 4.5 ps before the mean of the top's registers. The corner's earliest leaves are clock gates that drive their registers directly, which take no pad, so the corner's spread fell only from 69 to 65 ps. On the routed layout the flat check reads the die's registers from 423.5 to 519.8 ps at SS (``make g11-checks``), and sign-off reads the top's own registers 71.8 ps apart, against 83.5 ps on the 1.4 top. The clock power of the top is 2.480 mW against 2.202 mW in 1.4, at 1.1 times the frequency.

Sign-off
--------

Release runs of the sign-off command (``runs/release.rst``) on the layouts of run 1 (slice) and run P (top, 4c791c8), in a clean clone:

.. code-block:: text

   SIGNOFF PASS rop_slice-g11: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dione_rop-g11: 31 passed; not applicable: antenna, rebuilt, faults

Both reports hold ``"release": true``. The top meets its goals: cell area 5,886.35 um2 against at most 5,890, workload energy 1,799.38 nJ against at most 1,910.96 (1,855.31 in 1.4), and the period of 909 ps; setup +4.1 ps at SS and hold +9.3 ps at FF.

Earlier whole runs of the working build on the layouts of run 1 and run M, with their records in ``runs/signoff.csv`` (flow of 0840648):

.. code-block:: text

   SIGNOFF PASS rop_slice-g11: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL dione_rop-g11 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record
           fail cell_area_um2: 5995.4 (at most 5890)

Every check of the top but its goal on cell area passed: slack at every corner and mode, clocks with port skew, electrical, power, IR drop, routing, DRC on the default sample, LVS, the bench at 909 ps (16 items), mutants and the goals on the period (909 ps) and the workload energy (1,799.91 nJ against at most 1,910.96). The cell area is 6.9% above that of 1.4 against the grade's 5%. The 2,508 hold buffers and the repair at a lower price of area account for it.

Figures of 1.4 and 1.5 from the release runs (``scripts/release_table.py``, the recipe of ``make g11-table`` with the release reports). The 1.4 columns come from the runs of ``rop_slice-r14`` and ``dione_rop-r14`` in ``make signoff`` of the 1.5 release, whose DEF files equal those of the 1.4 release; the 1.5 columns from the release runs of ``rop_slice-g11`` and ``dione_rop-g11`` (the slice of run 1, the top of run P at 4c791c8). Slack is that of sign-off with the slice's timing models.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 slice
     - 1.5 slice
     - 1.4 top
     - 1.5 top
   * - placed cells (no taps, fillers or decaps)
     - 11,211
     - 11,178
     - 32,999
     - 34,134
   * - cells of layout: hold repair
     - 324
     - 239
     - 739
     - 1,379
   * - cells of layout: setup repair
     - 532
     - 590
     - 5,954
     - 7,007
   * - cells of layout: clock tree
     - 162
     - 165
     - 702
     - 699
   * - cells of layout: port buffers
     - 138
     - 138
     - 472
     - 450
   * - cells of layout: slew, capacitance and fanout repair
     - 0
     - 1
     - 183
     - 129
   * - cells of layout: spares
     - 182
     - 182
     - 504
     - 504
   * - gpu_clk period, ps
     - 1000
     - 909
     - 1000
     - 909
   * - workload energy, nJ
     - 222.47
     - 214.34
     - 1855.31
     - 1799.38
   * - cell area, um2
     - 2,142.09
     - 2,143.52
     - 5,607.23
     - 5,886.35
   * - power, mW
     - 24.688
     - 25.961
     - 205.888
     - 217.942
   * - power without the blocks and SRAMs inside, mW
     - 1.378
     - 1.585
     - 8.385
     - 10.251
   * - leakage, clock power, mW
     - 0.571, 0.598
     - 0.572, 0.744
     - 0.351, 2.202
     - 0.604, 2.479
   * - setup, func, SS / TT / FF, ps
     - +17.4 / +68.7 / +91.1
     - +19.5 / +68.6 / +93.0
     - +36.8 / +154.4 / +204.4
     - +4.1 / +85.1 / +128.1
   * - setup, shift, SS / TT / FF, ps
     - +4177.3 / +4440.7 / +4579.3
     - +4256.4 / +4489.8 / +4615.0
     - +811.0 / +877.5 / +911.7
     - +732.1 / +793.8 / +828.1
   * - hold, func, SS / TT / FF, ps
     - +32.5 / +19.4 / +12.8
     - +39.8 / +24.3 / +14.1
     - +23.7 / +17.3 / +10.8
     - +23.2 / +16.3 / +9.3
   * - hold, shift, SS / TT / FF, ps
     - +32.5 / +19.4 / +12.8
     - +39.8 / +24.3 / +14.1
     - +23.7 / +17.3 / +10.8
     - +23.2 / +16.3 / +9.3
   * - clock skew, port skew (sign-off), ps
     - 19.9, 12.2
     - 11.0, 5.9
     - 83.5, 53.2
     - 71.8, 55.9
   * - static IR drop, worst net
     - 0.369%
     - 0.386%
     - 1.506%
     - 1.584%
   * - wire length um, vias
     - 88,193, 130,139
     - 88,630, 130,187
     - 553,850, 464,799
     - 547,948, 453,006
   * - DRC windows judged, markers
     - 36 of 80, 0
     - 36 of 80, 0
     - 497 of 2484, 0
     - 497 of 2484, 0

The project's own checks on run M (``make g11-checks`` and the spare, bump and hold-buffer checks): scan shift through every chain, the four-state reset run, the floorplan figures, the SLVT share (1.0% in the slice, 15.3% at the top, 5.0% over the die, against 32%), the rules reports, the bump points and the spare checks (worst reach 18.5 um in the slice and 27.1 um at the top) passed. Three targets of the grade failed:

.. code-block:: text

   flat timing, SS, func     setup: worst slack -29.1 ps, 8 violating endpoints (scan_out[2], scan_out[1], scan_out[3] ...)
   clock skew, SS            gpu_clk: 35807 flip-flops, insertion 423.5 to 519.8 ps, skew 96.2 ps (FAIL against 90)
   hold buffers              HOLD BUFFERS FAIL dione_rop: 2508 of at most 1500

Flat hold is +9.6 ps at FF, flat setup at FF +129.2 ps, and the skew at FF 81.5 ps. The slice holds 239 hold buffers (at most 400).

The project's own checks on run P (``make g11-checks`` at 4c791c8 in the release clone): scan shift through every chain, the four-state reset run, the floorplan figures, the SLVT share (1.0% in the slice, 15.5% at the top, 5.0% over the die), the rules reports, the bump points, the spare checks (worst reach 18.5 and 27.1 um) and both hold-buffer counts (239 and 1,379) passed. Two targets of the grade still fail:

.. code-block:: text

   flat timing, SS, func     setup: worst slack -16.3 ps, 13 violating endpoints (scan_out[2], then u_distributor.g_queue[3].head[40] -8.1 ps ...)
   clock skew, SS            gpu_clk: 35807 flip-flops, insertion 423.5 to 519.8 ps, skew 96.3 ps (FAIL against 90)

Flat hold is +23.1 ps at SS and +9.6 ps at FF, flat setup at FF +141.7 ps, and the skew at FF 81.5 ps.

Both misses come from the slices' registers, which the top's tree clocks late against its own at SS. ``scan_out[2]`` launches at the far slice's last chain register at 483.7 ps, 58 ps after the budgets' reference register (425.4 ps), and the flat skew runs from a mode-table register behind a clock gate at the top (423.5 ps) to a register of ``u_slice1`` (519.8 ps). The fix named for them is a stronger tap in front of each slice (``BUFx2`` now), sized on the routed layout so that the slices' latest registers come some 10 to 20 ps earlier, with the hold of the paths between the top and the slices repaired after it. Run K tried such a sizing before routing on another tree, where the top's latest register lay later and every tap went to the weakest size. It was not run on the released layout.

Not run: a routed sizing of the slice taps, further DRC draws, and ``make signoff`` again from a clean checkout of 4c791c8 (``runs/release.rst``). The working build's whole run of ``dione_rop-g11`` is that of run M; the release runs judged run P, and the rows of ``runs/signoff.csv`` that the layout moves (slack, power, wire length, cell area) were renewed on run P by partial runs with ``--record`` in the release clone (``--only size,slack,power,routing,goals,ir`` and ``--only placement``; the first failed its goals, whose energy needs the bench, which it left out).
