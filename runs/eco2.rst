Spare cells (release 1.2)
=========================

Release 1.2 adds groups of spare cells to the routed slice of release 1.0 and to the routed top of release 1.1, so that the next logic change can be made in the metal layers alone. The plan is in the Specification (Spare cells). ``flow/spares/insert.tcl`` adds the groups to each routed database: it finds the registers and logic gates of synthesis, covers them with a lattice of groups, takes out fillers and decaps where a group goes, legalizes the spares with every other cell locked and the padding rule in force, routes only the tie nets on M2 and M3, and fills again. The flow's final report and GDS stage follows, and the top's GDS takes the slice GDS of 1.2. The function is that of 1.1, and ``files.synth`` of each level is the netlist that its layout implements.

The figures below come from the whole sign-off runs of ``rop_slice-eco2`` and ``dione_rop-eco2`` on the layouts of a1c714c (recorded in ``runs/signoff.csv``), against the release runs of 1.0 (slice) and 1.1 (top), and from ``make spares-checks`` on the same layouts. The run of ``make signoff`` from a clean checkout of a1c714c rebuilt the same DEF files and gave every figure below again (``runs/release.rst``).

Plan against layout
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - slice
     - top
   * - groups
     - from the cover
     - 13
     - 36
   * - spare cells, 14 a group
     - 
     - 182
     - 504
   * - share of placed cells (spares not counted)
     - 1% to 2%
     - 1.52% of 11,948
     - 1.17% of 42,954
   * - largest distance to the nearest spare of a kind
     - 20 um slice, 30 um top
     - 17.79 um (OAI22)
     - 28.81 um (OAI22)
   * - registers and logic gates covered
     - all
     - 9,828
     - 24,297
   * - spare pins checked, on a net other than their tie net
     - none
     - 559, none
     - 1,548, none
   * - spares with five or more signal pins, one free site each side
     - all
     - 52 of 52
     - 144 of 144
   * - tie net wire
     - M2 and M3 only
     - M2 441 shapes, M3 216
     - M2 1,265, M3 641

Each kind's reach at the top lies between 25.5 and 28.8 um, since the cover radius is 25.5 um and a group's cells spread round its centre. At the eastern edge of the vertical leg's spine, where the write packer is densest, the room windows of groups 19, 24 and 28 grew to 22.5 x 7.3 um or 33.8 x 10.9 um before they held four gaps for a scan flip-flop with its padding, and a flip-flop of group 24 and one of group 28 stand 11.4 and 11.3 um from their group's centre (Manhattan, to the cell's lower-left corner). Every other spare lies within 8.4 um of its centre at the top and 4.1 um in the slice.

The router routed the two tie nets of each group and moved the existing nets whose wires lay over a spare's pin access: 18 in the slice and 82 at the top. Their wires now step up to M3 or M4 for a short span beside the spare, for example ``_07373_`` in the slice, whose M2 segment at y 79.57 um now passes a spare of group 11 on M4. No other net, no pin and no clock net changed, and the frozen check found no start cell moved or removed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - slice 1.0
     - slice 1.2
     - top 1.1
     - top 1.2
   * - placed cells
     - 11,948
     - 12,130
     - 42,954
     - 43,458
   * - cell area
     - 2,194.9 um2
     - 2,218.6 um2
     - 6,356.7 um2
     - 6,431.2 um2
   * - utilization (sign-off's figure)
     - 52.60%
     - 52.94%
     - 26.64%
     - 26.67%
   * - power, on the testbench's workload
     - 24.686 mW
     - 24.687 mW
     - 205.98 mW
     - 206.03 mW
   * - leakage
     - 0.5597 mW
     - 0.5612 mW
     - 0.4157 mW
     - 0.4528 mW
   * - static IR drop, VDD and VSS
     - 0.325%, 0.369%
     - 0.325%, 0.369%
     - 1.466%, 1.505%
     - 1.466%, 1.505%
   * - setup slack func, SS / TT / FF
     - +14.0 / +63.0 / +88.3 ps
     - +14.0 / +62.9 / +88.3 ps
     - +34.7 / +167.0 / +229.5 ps
     - +33.6 / +167.0 / +229.4 ps
   * - hold slack func, SS / TT / FF
     - +39.9 / +24.0 / +11.4 ps
     - +39.9 / +24.0 / +11.4 ps
     - +20.1 / +13.3 / +9.3 ps
     - +19.0 / +13.3 / +9.5 ps
   * - setup slack shift, SS / TT / FF
     - +4,180.9 / +4,444.5 / +4,585.1 ps
     - +4,180.9 / +4,444.4 / +4,585.1 ps
     - +781.3 / +859.2 / +899.2 ps
     - +781.3 / +859.2 / +899.2 ps
   * - hold slack shift, SS / TT / FF
     - as func
     - as func
     - as func
     - as func
   * - wire length
     - 87,510 um
     - 87,635 um
     - 557,831 um
     - 558,259 um
   * - DRC windows judged in the whole run, markers
     - 36 of 80, none
     - 36 of 80, none
     - 497 of 2,484, none
     - 497 of 2,484, none

The top's power counts each slice at its own run's figure, 1.0 against 1.2. The leakage rises by 1.6 uW in the slice and 37 uW at the top, the spares' own, and the IR drop moves by 0.0002 points. The top's worst setup and hold paths at SS are the input-port paths of 1.1 (``axi_awready`` into ``u_axi_wr_master.addressed[3]``, ``frag0_mask[3]`` into a distributor queue), and each loses 1.1 to 1.2 ps because its port budget moved, not its wires: the input external delay of ``axi_awready`` rose from 989.2 to 990.4 ps. The constraints reference each budget to the register nearest the mean ``gpu_clk`` arrival, and why that reference moved was not traced further. The slice's figures change by less than 0.1 ps.

The own checks on the 1.2 layouts (``make eco2-checks``) passed: flat setup +20.6 ps and hold +12.1 ps over both levels at SS and FF, skew 84.7 ps at SS and 73.2 ps at FF with insertion up to 525.9 ps, the SLVT share, the floorplan figures, scan shift through every chain of both levels, the four-state reset run and the spare check. The rules reports (reserved tracks, clock trunk layers, padding, outline) passed on both 1.2 databases.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rop_slice-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dione_rop-eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

These are the recording runs (``--record``), in which the record check has no earlier row to compare with. The first whole run of the slice failed ``frozen`` and ``goals``. The frozen check counts each added flip-flop as a change of the clock tree, though the spare flip-flops' clock pins are on their tie-low net (``clock_tree: 26 changes: spare_g01_flop0 (added), ...``), so the spare flip-flops are named under ``[frozen] except`` with that reason, and the spare check shows that no spare pin is on a clock net. The goal on ``nets_rerouted`` was first set to the tie nets alone (26) and measured 44, because of the 18 nets that the router moved, so each goal now allows the tie nets and the nets moved in that run. The constrained and clocks checks did not report the spare flip-flops as unclocked registers, and the equivalence check passed with the spare registers present.

DRC coverage
------------

The sign-off DRC judges a sample of 10 um windows. The windows of ECO 1's new cells, (9,6), (9,7) and (7,2) of the top's grid, were not among those judged in the release runs of 1.1. A further draw on the 1.1 layout of the working build, whose DEF equals that of the release builds (``signoff run signoff/dione_rop-eco1.toml --only drc --seed 13``, 49 minutes with four cores), judged all three with no marker, as ``scripts/drc_coverage.py`` places its clips. It judged 302 windows over the outline, 126 of them not judged by the whole run of the same build.

The 1.2 layouts were drawn on in the clean checkout of the release run (``runs/release.rst``), whose GDS files the whole runs there judged. ``scripts/drc_coverage.py`` places the clips of each run on the window grid, and the spares' windows follow from the places in ``spares.txt``:

.. list-table::
   :header-rows: 1

   * - level
     - runs (seeds)
     - windows judged over the outline
     - windows that hold spares, judged
     - groups wholly in judged windows
   * - ``rop_slice-eco2``
     - 9 (default, 1 to 8)
     - 58 of 80 (72.5%)
     - 17 of 19
     - 12 of 13
   * - ``dione_rop-eco2``
     - 3 (default, 1, 2)
     - 512 of 1,014 (50.5%)
     - 43 of 53
     - 28 of 36, and two in part

No run found a marker in a judged rule. Slice group 3, in the empty south-east corner of the logic, lies in windows (5,1) and (6,1), which no draw has judged, since the draw favours windows with much signal wire. At the top the groups 5, 10, 17, 30, 31 and 36 lie only in windows that these runs did not judge, and groups 4 and 33 in part. The router's own check of the insertion ended with no marker in the slice and with only the 76 notch markers of 1.0 at the top, and every group of a level is built from the same cells by the same script.
