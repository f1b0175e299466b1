Design review
=============

The design review of the plan lists findings made from the requirements and the plan alone. Each finding below was worked through as a concrete case, and the plan was fixed where the case held. The last column names the testbench run (``+test=NAME`` of the top-level testbench) or the layout run that covers the finding. Findings E1 to E3 were traced in the released 1.0 RTL against the Interface chapter and are handled in release 1.1. Findings L1 to L3 come from the review of the release 1.2 layouts and are handled in release 1.3. Findings J1 to J6 come from the review of release 1.3 and are handled in release 1.4. Findings K1 to K4 come from the review of release 1.4 and are handled in release 1.5. Finding E4 was traced in the RTL of 1.0 and 1.1 when the testbench first ran at the period of the 1.1 GHz grade, and finding E5 in the same RTL against the Interface chapter. Both are handled by ECO 3 in releases 1.6 and 1.7.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A 4x4 fragment with coverage 0x0660 on four COARSE quads, sent as four fine writes, holds each bank two cycles per quad and writes last at edge 13.
     - high
     - One block command per fragment. Its first step writes the full coarse quads and reads bank q of each partly covered COARSE quad, then one write step per partial quad, last write at edge 7.
     - ``latency`` run, at ``u_slice3`` and ``u_slice7``
   * - R2
     - A 4x4 fragment with mask RGB on four FINE quads needs eight bank cycles, and with the first access at edge 6 it writes last at edge 13.
     - high
     - Decode and split in the input cycle, queue head on the leg, slice input register at edge 1, lookup at edge 2, first access at edge 3, last at edge 10. No leg takes a second register, and the encoder's forced cycle falls only between block commands.
     - ``latency`` run, every tag mix under a partial mask
   * - R3
     - ``gpu_rst_n`` falls with a burst half sent and four responses due, and the next tile's beats land at old addresses.
     - high
     - ``gpu_rst_n`` also resets the AXI interconnect port and the binner handshake, stated in the integration notes.
     - ``reset_gpu`` run, reset in mid-burst with the AXI slave model reset alongside
   * - R4
     - An AHB write in the first cycle after ``fab_rst_n`` rises is lost behind a reset synchronizer; a reset during a copy mixes old and reset values; a slice leaving reset a cycle late returns a stale credit.
     - high
     - Resets are timed inputs released on an edge of their own clock and reach every flip-flop through one register stage. Holding registers have no reset, copies run again after either reset, and the ports stay closed until a copy is in.
     - ``reset_fab``, ``reset_gpu`` and ``reset_both`` runs, including a reset in each cycle of a copy
   * - R5
     - Modes sent only after all 32 blocks hold a raw tile's buffer about 1,160 cycles.
     - medium
     - Each block's mode is sent as soon as it is classified, and the packer starts with block 0 and writes the header last.
     - ``workload`` run, drain figure
   * - R6
     - Shift mode with ``scan_en`` held at 1 leaves the enable network and capture paths untimed, and a clock gate's test enable at 1 passes no edge in the timer.
     - medium
     - ``func`` holds ``scan_en`` at 0 and ``shift`` leaves it free at 100 MHz. Clock gates take ``scan_en`` as their test enable, and there is no test-mode pin.
     - sign-off timing in both modes, scan shift simulation
   * - R7
     - Slice origins at 120, 226, 332 and 438 um miss the 0.256 um reserved-track pattern of M6 and the 0.048 um pin grid of M5.
     - medium
     - Slice outline and origins on a 0.768 um grid, checked against the top's reserved tracks by the floorplan script.
     - rules report of each level, floorplan check in CI
   * - R8
     - Equal-length branches to slice pins 101 and 419 um from the root differ by about 110 ps at SS, and top registers near the root run up to 400 ps early.
     - medium
     - The tree is balanced by latency, with the slice pins' insertion delay given to the tree builder and the top's registers aimed at the slice flops' latency.
     - flat skew and insertion script
   * - R9
     - A swap that clears tags as it leaves the grant stage lets a write one cycle behind it read COARSE from two tiles earlier.
     - medium
     - The swap clears the tags as it passes the lookup stage, so the write behind it reads CLEAR.
     - ``directed`` run, swap followed by writes into quads left COARSE and FINE two tiles earlier
   * - R10
     - The kit's SRAM model ORs each write into the old word and drives X after an idle cycle.
     - medium
     - The project's own model of ``fakeram7_256x32`` overwrites, and read data is used only in the cycle after a read.
     - every run
   * - R11
     - A tile shaded at 2x2 accumulates in 512 cycles but drains as raw in about 1,050, so the ports fall to about 0.88 fragments a cycle.
     - medium
     - None in the design: three block modes and a 128-bit port bound a raw tile at 1,028 beats. The specification states the condition for two fragments a cycle.
     - ``workload`` run, which also shows the slowdown
   * - R12
     - Back-to-back 1x1 writes with mask RGB into one pixel each need a read and a write, so the stream runs at half rate.
     - low
     - The last word written to each bank is forwarded to a following read of the same address, which is then left out.
     - ``directed`` run, with a throughput check
   * - S1
     - The swap carries the next tile's clear color before software has set it: the last tile of a frame is followed by a swap that takes the old color, or, if the swap waits for the next descriptor, that tile is never encoded.
     - high
     - The swap carries no color. A tile start command with the clear color is sent when the descriptor is taken, ahead of the tile's first fragment, and the ports open only after it.
     - ``directed`` run, clear color changed between frames
   * - S2
     - The next tile's modes overwrite the single mode table while the previous header waits behind a stalled ``wready``.
     - high
     - The swap also waits until the previous tile's header has been sent.
     - ``axi_stress`` run, ``wready`` low for 50 cycles while the next tile ends
   * - S3
     - The top's IR-drop analysis could count only its own cells and miss the slices' 96 mW of SRAM and their logic.
     - medium
     - Sign-off counts each hardened slice at the power of its own run (24.69 mW, SRAMs included), so the top's check carries the slices' load. The case held: with that load the first top grid dropped 9.2% on VDD against 2%. The grid was reworked (an M7 band over each slice, a denser M8 and M9 mesh, bump pads as several feed points) and reads 1.47% on VDD and 1.50% on VSS.
     - top-level sign-off, ir check, whole run on the layout of e4ec406
   * - S4
     - After a fabric reset alone, the copied registers hold reset values, and the next tile writes to address 0 with a width of 0.
     - high
     - ``CTRL.enable`` resets to 0, and a tile starts only when the copied set has it set. A tile that has started keeps its captured values.
     - ``reset_fab`` run
   * - S5
     - Payload sent only by a second pass starts about 140 cycles after the swap, so a raw tile drains in about 1,170 cycles.
     - high
     - The classification pass captures the first blocks' pixels into three holding slots, which with eight drain entries at the top cover the first four raw blocks of each slice, and the second pass starts at the first block not sent.
     - ``workload`` run, drain figure
   * - S6
     - With a starvation limit of 16 the encoder's forced cycles hold a slice to 941 quad writes per 1,000 cycles.
     - medium
     - The limit is 32, which gives 970.
     - ``one_slice`` run, measured while the encoder has a full buffer
   * - E1
     - With ``CTRL.enable`` set and the sequencer idle, ``fab_rst_n`` is pulsed. The copy of the reset values loads the ``gpu_clk`` shadows at edge T, but ``bin_tile_ready`` was registered from the enable before T and is still high in the next cycle. Descriptor (5,3) offered then is taken at T+1, and its tile is written with bases, attributes and clear color 0 and reported done. Software clearing ``CTRL.enable`` opens the same window.
     - high
     - Release 1.1 (ECO 1): the ``gpu_clk`` side tells the sequencer when a copy loads, and ``bin_tile_ready`` is low in the cycle after that edge, so its flop always samples the enable of the copy in place. A descriptor offered in that cycle waits one cycle. Every throughput and latency figure of the testbench is unchanged.
     - ``enable_reset_fab``, ``enable_clear`` and ``enable_reset_both`` runs of the 1.1 testbench, each failing on the 1.0 RTL
   * - E2
     - ``bin_done_ready`` is held low. Tile A's report waits, B drains, and C is taken with one report waiting. B's report arrives (2), C ends and swaps, C's header response arrives (3), and a tile still waiting for its header response when C was taken adds a fourth, against the two that the Interface chapter allowed.
     - low
     - No RTL change. The two-report condition bounds when a descriptor is taken, not how many reports the tiles in flight can leave, and holding every tile until the binner takes its report would stall the drain that the throughput target needs. The Interface chapter (Binner handshake) now states up to eight waiting reports, one for each tile held, as an erratum of 1.0.
     - ``reports_waiting`` run, which counts four and holds the bound of eight, and fails with ``+reports_bound=2``
   * - E3
     - ``gpu_rst_n`` is held low for 400 cycles while a tile is busy. A read of ``STATUS`` 100 ``fab_clk`` cycles in returns ``synced`` and ``busy`` set, because no status copy is sent during the reset, against the 64-cycle bound on read-only values.
     - low
     - No RTL change. A fix needs the ``gpu_clk`` reset carried into the ``fab_clk`` domain as a new crossing, or a time-out on the copies, for a register that software reads only while the block runs. The Interface chapter (AHB-Lite slave, registers) now states that the read-only values hold their last copy while ``gpu_rst_n`` is low and follow again within 64 ``fab_clk`` cycles of the release, as an erratum of 1.0.
     - ``status_gpu_reset`` run, which fails with ``+status_strict=1``
   * - L1
     - The routed top of release 1.2 holds 11,818 hold buffers (951 um2). Repair at placement and global route keeps 35 ps of hold on every end to cover the estimates' error on a few short input paths. Of these buffers 11,444 sit on scan shift paths from one register to the next one's scan input, which without them mostly have 10 to 35 ps of hold at FF, and 174 on input port paths.
     - medium
     - Release 1.3 lays the top out again. The registers that capture from the ``gpu_clk`` inputs get a clock branch of their own, aimed 15 ps before the budgets' reference. The chains are stitched again by clock arrival once the tree is built. Repair keeps 10 ps of hold before routing, and a routed stage repairs hold and setup on the extraction, in both modes at SS, TT and FF. The top holds 1,000 hold buffers.
     - ``dione_rop-r13`` sign-off (slack and clocks), ``make hold-count`` (at most 1,500) and ``make hold-account``
   * - L2
     - With placement and the clock tree frozen, the port budgets of the 1.2 top moved by 1.2 ps of setup and 1.1 ps of hold against 1.1 (the external delay of ``axi_awready`` went from 989.2 to 990.4 ps).
     - low
     - No change. The spare flip-flops do not enter the reference's mean. The spares moved four clock nets and changed the extraction of 100 clock nets by up to 0.17 fF, which made another register the nearest to the mean, and the budgets count from that register's late and early arrivals, whose spread differs by about 1 ps. The integration notes (Constraints) state it.
     - ``make hold-account``, the trace of the reference from 1.1 to 1.2
   * - L3
     - The DRC sample of the 1.2 top judged 512 of its 1,014 windows over the outline, so spare groups 5, 10, 17, 30, 31 and 36, part of groups 4 and 33 and the slice's group 3 lay in no judged window.
     - low
     - The 1.3 top is drawn with further seeds, each with its own output folder, and ``scripts/drc_coverage.py`` counts the windows judged over all runs. The windows and groups still unjudged are listed.
     - DRC draws of ``dione_rop-r13`` (``runs/release.rst``)
   * - J1
     - The slice, which the die holds eight times, carries 1,259 hold buffers a copy. Its chains were stitched by location before its tree, placement and global route kept 15 ps of hold on every end, and no repair ran on the routed extraction. Its SRAM clocks also arrived 34 to 64 ps after the registers that launch into them, against the SRAM's 50 ps hold time.
     - medium
     - Release 1.4 lays the slice out again. The SRAM clock buffers are fed and sized so that the SRAM clocks arrive 20 ps before the registers' mean, the chains are stitched again after the tree, each keeping the register next to its ``scan_out`` port last, and the routed stage repairs hold in both modes at every corner. The slice holds 324 hold buffers.
     - ``rop_slice-r14`` sign-off, ``make hold-count`` at the slice (at most 400), ``make hold-account-slice``
   * - J2
     - The die's flat skew at SS is 97.6 ps against 100. The port branch spreads 44 ps over its own registers, and its earliest register is the die's earliest.
     - low
     - The 1.4 top sizes each leaf driver of its corner and port branches, and pads the leaves that no size moves, towards the 90th percentile of the branch, and aims the port branch 5 ps before the mean. The die's flat skew is 82.3 ps at SS and 76.0 ps at FF.
     - ``make r14-checks`` (skew at most 90 ps), sign-off clocks and port skew of ``dione_rop-r14``
   * - J3
     - 1.3 stitched the top's chains again after the tree, and the hand-off describes no chain.
     - low
     - Every release's hand-off holds a description of each level's chains, traced on its database from each ``scan_in`` to its ``scan_out``, and ``make handoff`` fails when a chain's length differs from the one that the scan shift simulation flushed.
     - ``make handoff``, ``make scan-description-cases``
   * - J4
     - The hand-off SDC counts each budget from a register inside the level, cannot be read with the timing model alone, and asks the chip to take 8 ps (SS) and 19 ps (FF) off the setup slack of ``gpu_rst_n`` and ``scan_in``.
     - low
     - The 1.4 hand-off gives the top's budgets against the clock ports with the flat reference's arrivals, one file for each mode and corner, read back with the slice's timing model. On 1.4 the model and the flat design agree within 0.8 ps on ``gpu_rst_n`` and ``scan_in``. The sign-off constraints do not change.
     - ``make r14-handoff-compare``, ``make handoff-budget-cases``
   * - J5
     - The 1,000 hold buffers of 1.3 are given without the stage that inserted them.
     - low
     - ``make hold-stages`` counts each level's hold buffers by the stage that first holds them and fails unless they add up to the hand-off DEF's count. 1.3: 258 after the tree, 602 at global route, 140 in the routed functional repair.
     - ``make hold-stages``, ``make hold-stages-cases``
   * - J6
     - The README's opening table gives release 1.0's figures.
     - low
     - The table gives the latest signed-off release's figures and names the run that made them. Earlier figures stay in their release sections.
     - README, Targets and results
   * - K1
     - The slice's leakage rose from 0.561 to 0.571 mW in 1.4, though 935 hold buffers went and 1,847 cells moved from LVT to RVT, and the record put this down to wire that switches. The slice's SLVT share is 1.7% in 1.4 against 0.3% in 1.0, and no record said which stage put the SLVT cells in.
     - low
     - ``make vt-mix`` counts each level's cells by threshold voltage at every stage, with the SLVT cells each stage adds and the leakage at SS. Both slices leave placement with 240 SLVT cells. The repair after the tree took 222 of them out in 1.2 and only 42 in 1.4, and the recovery stage moves LVT cells only, so 188 SLVT cells leak 11.7 uW more. Of the 1,847 cells moved, 1,261 were fill and decap cells. The 1.4 record is corrected, and its SLVT share of the top (8.2%, 3.4% over the die).
     - ``make vt-mix`` and ``make vt-mix-cases``, ``runs/vt_mix.rst``
   * - K2
     - The top's leaves are balanced on placement estimates, and the routed spread of a branch is about twice the estimate. A balance on global-route or routed parasitics was not tried.
     - low
     - The 1.5 top balances the leaves of its corner and port branches again after global route on its parasitics, pads the port branch as a whole to 5 ps before the mean, and repairs timing again (``flow/dione_rop/clock_routed.tcl``). ``runs/g11.rst`` gives the spread on each estimate, the routed spread and the clock power.
     - ``make g11-checks`` (flat skew at most 90 ps, missed at 96.3 ps at SS on the released top), sign-off clocks of ``dione_rop-g11``
   * - K3
     - ``make signoff`` took 3 h 13 min for eight configurations, three judgements at a time, and each release adds two.
     - low
     - The layouts are built one at a time and each judgement starts as soon as its layout is built, at most three at once by lock files, so building, judging and the checks overlap. The release run of 1.5 from a clean checkout of 1cc7397 built and judged all ten configurations and ran the project's own checks in 2 h 55 min 20 s, with the layouts built in 33 minutes (``runs/release.rst``).
     - the release run of ``make signoff``
   * - K4
     - Two cases that a functional reading reached have no testbench run: both fragment ports sending into one busy slice, fragments that write no pixel among them, and a buffer whose every block was captured before the encoder's wait state.
     - low
     - Two runs of the 1.1 testbench, ``busy_slice`` and ``captured_tile``, in ``eco/tb.patch``. The sign-off bench holds its limit of twelve runs, so they stand in ``eco/dione_rop-review.json``. Both pass, and each fails on an RTL copy with its condition changed.
     - ``make review-bench``, ``runs/k4.rst``
   * - E4
     - With both resets at their minimum length, ``fab_rst_n`` asserted just after its own edge late in the ``gpu_rst_n`` pulse, a configuration copy that the fabric side loads at the edge that first samples the reset, with ``CTRL.enable`` still 1, is taken by the ``gpu_clk`` side after its own reset, and a waiting descriptor is taken though ``CTRL.enable`` reads 0. It was first seen at 909 ps (``reset_both``, step 14, descriptor (54,8)) and also occurs at 1.0 ns.
     - high
     - ECO 3 (release 1.6): the copy's load in ``cfg_cdc`` also takes the ``fab_rst_n`` port, and ``bin_tile_ready`` takes ``config_current``, which a synchronizer of the fabric reset clears until the next copy. ``reset_both_sweep`` fails on the 1.1 RTL in 4 of 16 steps at 1.0 ns and passes on 1.6.
     - ``+test=reset_both`` (part ``reset_both_sweep``), ``make eco3-before-bench``, ``runs/eco3.rst``
   * - E5
     - With ``fab_rst_n`` held low while ``gpu_rst_n`` stays high, the ``gpu_clk`` side keeps its copy with ``CTRL.enable`` at 1 and takes a descriptor about every 128 ``fab_clk`` cycles while the reset lasts, each written with the bases from before the reset, though every register reads its reset value.
     - high
     - ECO 3 (release 1.6), the same change. No descriptor is taken later than five ``gpu_clk`` periods after the first ``fab_clk`` edge that samples the reset, and none after that until software sets ``CTRL.enable`` (Interface chapter, Clocks and resets). ``reset_fab_held`` fails on the 1.1 RTL (four takes, the last 627 ``gpu_clk`` cycles after the reset) and passes on 1.6.
     - ``+test=reset_fab`` (part ``reset_fab_held``), ``make eco3-before-bench``, ``runs/eco3.rst``
