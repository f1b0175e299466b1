Hold closure at the top (release 1.3)
=====================================

Release 1.3 lays the top out again from the netlist of release 1.1, on the slice of release 1.2, with the same ports, pins, pin order and outline as 1.2. It closes hold where the need for it arises instead of keeping a wide margin on every end. The RTL, the testbench, the constraints and the lock are those of 1.2, and ``make signoff`` still rebuilds 1.0, 1.1 and 1.2 to the DEF files of the 1.2 release.

Account of release 1.2
----------------------

``make hold-account`` reads the routed top of 1.2 with sign-off's extraction, one corner a session (``build/hold-account/account.txt``). The top holds 11,818 hold buffers (951 um2), not the 4,614 that the repair at global route reports: the repair after the clock tree had already inserted 7,206, with the same margin of 35 ps.

.. list-table:: Cells that layout adds over the 24,724 of synthesis, 1.2
   :header-rows: 1

   * - kind
     - cells
     - um2
   * - hold repair
     - 11,818
     - 951.4
   * - setup repair, buffers and rebuilt logic
     - 5,600
     - 427.4
   * - clock tree (builder and own script)
     - 568
     - 73.6
   * - port buffers
     - 466
     - 35.8
   * - slew, capacitance and fanout repair
     - 119
     - 10.6
   * - spares
     - 504
     - 74.5
   * - scan buffer, ties, ECO 1 gates
     - 9
     - 0.6

The hold buffers, grouped by the start of their worst hold path at FF:

.. code-block:: text

   start           buffers   um2   to D   to SI
   fragment ports       87   7.0     87
   binner               12   1.0     12
   AXI                  10   0.9     10
   AHB-Lite             58   5.0     58
   resets                7   0.6      7
   scan_en tree         12   1.0                  (to SE, shift only)
   scan_in               9   0.8             9
   slice outputs        17   1.3     17
   top registers     11606 933.8    152  11444

With every hold buffer removed, on placement estimates, 86 scan inputs miss hold at FF (worst -28.2 ps) and 763 lie between 0 and 10 ps. The other 6,956 scan inputs behind buffers had 10 to 35 ps without them and were padded only to reach the margin. The input ports miss by at most 12.9 ps without their buffers (fragment -9.0, AXI -12.9, ``gpu_rst_n`` -1.5 ps at FF). At SS, 324 of the 1,985 fragment capture registers are clocked after the budgets' reference, by up to 18.3 ps. The slice holds 1,259 hold buffers, which stay in this release.

The cause is therefore the margin more than the ports. Scan paths run from a register's output straight to the next register's scan input, the chains were stitched by location before the tree, and 35 ps of margin on every end turned the whole chain into buffers.

Fix
---

All changes are in the variant ``r13`` of the top's flow (``flow/top_r13.mk``), which the base flow does not take:

- The registers that capture from the ``gpu_clk`` inputs (fragment, binner and AXI ports and ``gpu_rst_n``, 2,665 registers found by tracing each input through logic) hang on a clock branch of their own, ``clock_ports``, beside the corner's. Its last pad is sized so that the middle of its registers' arrivals lies 15 ps before the mean (Specification, Clocking).
- After the tree the top's two chains are stitched again by clock arrival, with a window of 10 ps (``flow/scan/reorder.tcl``, Specification, Hold closure). Chain 4 holds 8,315 registers in 475 leaf clusters and chain 5 holds 289 in 15.
- Placement and global route keep 10 ps of hold. A scripted stage then repairs the detail-routed layout on its extraction at SS, TT and FF, in the functional mode and then the shift mode, to 5 ps of hold and 30 ps of setup (``flow/hold/routed.tcl``).
- The spare stage of 1.2 adds the same plan of 36 groups. On the layout of run B below its lattice covered the targets with 34 groups and the stage stopped, so a layout that needs fewer groups than the plan now gets the others where targets lie farthest from a group (there two, 25.4 um from the nearest). On the released layout the lattice gives 36.

Runs
----

Each run was judged at global route and by a partial sign-off (slack, clocks, electrical, placement, frozen, power) before the next.

A, port branch only. The branch was aimed so that its latest register came 5 ps before the mean, and its buffer was trimmed to the weakest size that met that. Hold repair with 10 ps inserted 1,955 buffers after the tree and 2,143 at global route, 4,097 in all, of which 3,521 sat on scan inputs. The chains, stitched by location, now ran through registers of both branches, whose arrivals differ by up to 80 ps. The run was stopped after routing.

B, with the chains stitched again. 208 buffers after the tree and 533 at global route, 681 on the routed layout. The partial sign-off failed the port skew check at SS:

.. code-block:: text

   fail port_skew/func/SS/gpu_clk: 0.058603 ns (at most 0.05), u_tile_seq.drain_header_addr[7]$_SDFFE_PP0P_/CLK at 0.4011, mean 0.4597; 21 of 2721 port registers over

The trimmed buffer (BUFx8) drove the whole port tree with a slow edge, so the branch did not scale with the corner's. On the worst setup path (``u_tile_seq.tile_payload_base[14]`` to ``u_tile_seq.payload_addr[37]``) the port branch clocked the launch 32.7 ps after the capture register at SS and 48 ps before it at FF. Setup read +21.1 ps at SS, hold +8.4 ps at FF, cell area 5,520.3 um2 and power 205.72 mW.

C, released. The branch keeps the strong buffer of the corner's, its middle is aimed 15 ps before the mean, and its last pad takes the size that lands nearest that aim. The routed stage repairs setup to 30 ps as well, which it reached by resizing 34 cells, and added 140 hold buffers on its extraction in the functional mode and none in the shift mode. The partial sign-off passed, and the whole run below followed.

The first whole run of C failed the levels check (``rop_slice: no run of its own has judged this GDS``). A rebuild of 1.2 in the same build folder, made to show that its DEF files stay as released, had written the slice's GDS again, equal in its layout but with a new date in its header, after the slice's own whole run. Without that run the top counted the slices with no power, and read 8.40 mW and 0.28% of IR drop. The slice's whole run was repeated on the new file (``SIGNOFF PASS rop_slice-eco2: 30 passed``), and the top's whole run after it gave the figures below.

Results
-------

Figures of the whole sign-off runs of ``dione_rop-eco2`` (1.2, as released) and ``dione_rop-r13`` (1.3, on the layout of 4625e20, ``SIGNOFF PASS dione_rop-r13: 30 passed``, recorded in ``runs/signoff.csv``), and of the project's own checks (``make eco2-checks`` and ``make r13-checks``). Hold buffers come from ``make hold-count``, regions from ``make region-utilization`` and the port registers from ``make hold-account``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - placed cells (no fillers, decaps or taps)
     - 43,458
     - 32,656
   * - cells added over synthesis: hold, setup, clock tree, other
     - 11,818, 5,600, 568, 1,098
     - 1,000, 5,580, 558, 1,110
   * - hold buffers (``make hold-count``), area
     - 11,818, 951.4 um2
     - 1,000, 79.9 um2
   * - cell area
     - 6,431.2 um2
     - 5,551.1 um2
   * - utilization of the rows: corner square, vertical spine, horizontal spine
     - 22.5%, 31.5%, 17.0%
     - 20.8%, 25.2%, 15.1%
   * - power, total with the slices
     - 206.035 mW
     - 205.896 mW
   * - power of the top's own cells: all, leakage, clock
     - 8.535, 0.453, 2.059 mW
     - 8.396, 0.431, 2.065 mW
   * - setup, func, SS / TT / FF
     - +33.6 / +167.0 / +229.4 ps
     - +40.0 / +168.9 / +232.1 ps
   * - setup, shift, SS
     - +781.3 ps
     - +786.8 ps
   * - hold, func and shift alike, SS / TT / FF
     - +19.0 / +13.3 / +9.5 ps
     - +22.6 / +16.6 / +11.0 ps
   * - flat timing over both levels, setup SS / FF, hold SS / FF
     - +20.6 / +219.5, +24.1 / +12.1 ps
     - +31.0 / +202.2, +22.5 / +11.6 ps
   * - skew over all flip-flops of the die, flat, SS / FF
     - 84.7 / 73.2 ps
     - 97.6 / 73.0 ps
   * - insertion delay, flat, latest at SS
     - 525.9 ps
     - 546.6 ps
   * - sign-off clock skew, port skew
     - 76.8, 44.7 ps
     - 87.9, 47.7 ps
   * - static IR drop, worst net
     - 1.505%
     - 1.505%
   * - wire length, vias
     - 558,259 um, 493,950
     - 535,780 um, 415,240
   * - DRC windows judged over the outline, markers
     - 512 of 1,014 (three draws), none
     - 590 of 1,014 (the release run's sample and three draws), none

Setup at SS gained 6.5 ps over 1.2. The worst path of 1.3 is an input path, from ``frag0_quad_x[3]`` to the distributor's queue register ``u_distributor.g_queue[1].head[52]``, which the port branch clocks 90 ps before the reference's late arrival at SS (414.3 against 504.5 ps), so the lead is paid for in the setup slack of input paths. The routed stage resized 34 cells of the register paths that lay under 30 ps. Skew over all flip-flops of the die, flat, rose from 84.7 to 97.6 ps at SS, against a limit of 100 ps. The port registers now lie up to 40 ps before the mean at SS, where those of 1.2 lay up to 29 ps before and 18 ps after it, and the earliest of them sets the low end of the spread.

Port capture registers against the budgets' reference (sign-off extraction, ps, midway between early and late):

.. code-block:: text

   SS   1.2: mean 455.5, reference 455.6    1.3: mean 465.5, reference 465.5
        fragment  1.2  426.9 .. 473.8, 324 after the reference, latest +18.3
                  1.3  425.5 .. 469.1, 293 after the reference, latest +3.6
        binner    1.2  latest -15.6      1.3  latest -18.9
        AXI       1.2  latest -21.3      1.3  latest -26.1
   FF   1.2: mean 246.3, reference 246.3    1.3: mean 252.0, reference 252.1
        fragment  1.2  233.3 .. 250.1, 184 after, latest +3.8
                  1.3  225.3 .. 252.2, 4 after, latest +0.1
        binner    1.2  latest -4.6       1.3  latest -11.2
        AXI       1.2  latest -8.0       1.3  latest -11.3

Hold buffers by stage
---------------------

``make hold-stages`` lists the hold buffers of each stage database by name and counts each kept buffer at the stage that first holds it. Of the 1,000 hold buffers of the 1.3 top, 258 were inserted after the clock tree, 602 at global route and 140 by the routed repair in the functional mode, and the shift mode added none. One buffer inserted after the tree (``hold8747``) was taken out at global route. The 11,818 of the 1.2 top came 7,204 from the tree stage and 4,614 from global route, and the 1,259 of the 1.2 slice 1,096 and 163.

Not done
--------

- The ``fab_clk`` registers that capture from the AHB-Lite ports are not on a branch of their own. At SS 87 of them lie after that clock's reference, by at most 1.4 ps.
- The register that captures from ``scan_in[4]`` is not on the port branch and lies 23.7 ps after the reference at SS. Its path has hold slack in both modes.
- The slice's 1,259 hold buffers stay. Its chains were stitched by location before its tree, as the top's were, and the same change would apply there.
- Hold with the buffers of 1.3 removed was not estimated.
- The DRC sample leaves 424 of the top's windows over its outline unjudged, among them those of spare groups 5, 9 and 16 of 1.3 and part of groups 3 and 32 (``runs/release.rst``).
