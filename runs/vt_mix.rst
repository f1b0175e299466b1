Threshold-voltage mix and leakage by stage
==========================================

Both levels are laid out on the RVT, LVT and SLVT cells of the kit together, and synthesis, placement and every repair can change the threshold voltage of a cell. At sign-off the slice of release 1.4 leaks 0.571 mW against 0.561 mW for the slice of release 1.2, although it holds 935 hold buffers fewer, and 188 of its cells are SLVT (1.7%) against 33 (0.3%). This record counts the standard cells of each level by threshold voltage at each stage of its flow, names the steps that put the SLVT cells of the 1.4 slice in, and accounts for the slice's leakage.

Method
------

``make vt-mix`` reads each stage database in a session of the router (``scripts/vt_mix.tcl``) and counts the standard cells by the suffix of their master (``_R``, ``_L``, ``_SL``), with their area and their leakage in the SS libraries. SRAMs and slices are counted as macros, and fill, tap and decap cells as physical-only cells, both apart from the mix. ``scripts/vt_mix.py`` writes one table a build into ``build/vt-mix``, with the change from the stage before and the SLVT cells that each stage adds or takes out, matched by instance name. The first row of each table is the floorplan, which holds the netlist of synthesis with its scan flip-flops. The target fails on a missing or unreadable database and on a listing line that it cannot parse, and ``make vt-mix-cases`` shows each of these failures on a small bad input.

The kit gives the leakage of a cell for each state of its inputs. Sign-off takes the states from the workload, while the stage tables use the timer's default state probabilities, so a stage figure lies about 7% under the sign-off figure (51.1 against 55.1 uW for the standard cells of the 1.4 slice) and serves to compare stages. The sign-off figures below are summed from the per-instance power of the sign-off runs of ``rop_slice-eco2`` and ``rop_slice-r14`` (``build/signoff/*/power/instances.tsv``).

The databases are those in the build folder at e69b65b, whose flow and constraints are those of 32ae817. The last stage of each slice holds, flavour for flavour, the cells that its sign-off run counted, and its cell area is that of the release tables (2,218.64 and 2,142.09 um2).

Slice
-----

Leakage is that of the standard cells at SS, in uW. Stages that a build does not have are left empty.

.. list-table::
   :header-rows: 1

   * - stage
     - 1.2: RVT / LVT / SLVT
     - 1.2: SLVT in / out
     - 1.2: leakage
     - 1.4: RVT / LVT / SLVT
     - 1.4: SLVT in / out
     - 1.4: leakage
   * - floorplan
     - 9,516 / 208 / 155
     -
     - 29.72
     - 9,516 / 208 / 155
     -
     - 29.72
   * - placement (``3_place``)
     - 9,460 / 838 / 240
     - 187 / 102
     - 47.41
     - 9,460 / 838 / 240
     - 187 / 102
     - 47.41
   * - clock tree and its repair (``4_cts``)
     - 11,317 / 435 / 33
     - 15 / 222
     - 40.93
     - 9,625 / 912 / 213
     - 15 / 42
     - 57.20
   * - global route and its repair (``5_1_grt``)
     - 11,480 / 435 / 33
     - 0 / 0
     - 41.22
     - 9,778 / 888 / 188
     - 4 / 29
     - 54.68
   * - detailed route (``5_2_route``)
     - 11,480 / 435 / 33
     - 0 / 0
     - 41.22
     - 9,778 / 888 / 188
     - 0 / 0
     - 54.68
   * - routed repair, functional mode
     -
     -
     -
     - 9,949 / 888 / 188
     - 0 / 0
     - 54.66
   * - routed repair, shift mode
     -
     -
     -
     - 9,949 / 888 / 188
     - 0 / 0
     - 54.66
   * - leakage recovery (``r14/6_1_fill``)
     -
     -
     -
     - 10,535 / 302 / 188
     - 0 / 0
     - 49.54
   * - final (``base/6_final``)
     - 11,480 / 435 / 33
     - 0 / 0
     - 41.22
     -
     -
     -
   * - spares (``eco2/6_final``, ``r14s/6_final``)
     - 11,532 / 565 / 33
     - 0 / 0
     - 42.79
     - 10,587 / 432 / 188
     - 0 / 0
     - 51.11
   * - sign-off, states of the workload
     - 11,532 / 565 / 33
     -
     - 45.62
     - 10,587 / 432 / 188
     -
     - 55.06

The two slices are the same through placement: the same netlist, the same placed database and the same 240 SLVT cells. 155 SLVT cells come from synthesis. Placement turned 187 cells to SLVT (122 cells of synthesis, 41 rebuffer cells and 24 registers) and 102 SLVT cells of synthesis to other flavours. All of them appear at the timing-driven global placement (``3_3_place_gp``), whose repair of the design is kept at its last iteration, and ``repair_design`` after it changes no flavour.

The builds part at the repair after the clock tree (``repair_timing`` in the tree's post hook, ``flow/rop_slice/cts_post.tcl``). Its first step sizes every cell of the slice. In 1.2 that step stood and resized 1,164 cells, 893 of them to another threshold voltage, and it took 222 SLVT cells out, 207 net. In 1.4 the repair took the same step back, and only its finishing step resized 287 cells (204 by threshold voltage), which left 213 SLVT cells and raised the leakage by 9.8 uW where 1.2's fell by 6.5 uW (``build/layout/logs/asap7/rop_slice/{base,r14}/4_1_cts.log``). The inputs of the two repairs differ in the SRAM clock buffers, the restitched chains and the hold margin (15 ps in 1.2, 5 ps in 1.4). The hold margin alone does not explain the swaps: on the 1.4 tree's placement estimates, 175 of the 182 SLVT cells that 1.4 kept and 1.2 took out have more than 80 ps of setup slack, and only 9% of them lie on a path with less than 15 ps of hold slack. Why the router's repair took the step back in 1.4 is not known.

The 15 SLVT cells that both trees add are clock gates (``u_icg`` and one gate of synthesis), which the repair makes fast once their enables are timed on the built tree. In 1.2 they are 15 of its 33 SLVT cells.

The 188 SLVT cells of the 1.4 slice, by the stage from which they are SLVT without a break:

.. list-table::
   :header-rows: 1

   * - stage
     - step
     - cells
   * - floorplan
     - synthesis
     - 33
   * - placement
     - repair in the timing-driven global placement
     - 136
   * - clock tree
     - ``repair_timing`` after the tree, clock gates
     - 15
   * - global route
     - ``repair_timing`` after global route
     - 4
   * - routed repair and recovery
     -
     - 0

None of them came from the routed hold repair or the recovery. The slice's recovery stage moves LVT cells only (``SLICE_R14_RECOVER_STEPS = L:R``), while the top's also moves SLVT to LVT, so no SLVT cell of the slice was a candidate. On the routed 1.4 slice with the router's extraction, at SS and FF in the functional mode, 173 of the 188 have more than 80 ps of setup slack at every pin and the least has 53.0 ps. In a session on ``r14s/6_final``, those 173 cells on their LVT twins gave 36.5 uW for the standard cells against 51.1 uW, on default state probabilities. That swap was not made in the flow, and no timing check or sign-off was run on it.

The count of the recovery stage includes fill and decap cells. Its candidates are the cells of the flavour with a twin of the same width and more than 80 ps of slack at their outputs, and a fill or decap cell has no output, so it always qualifies. Of the 1,847 cells that the slice's recovery moved from LVT to RVT, 1,261 are fill and decap cells and 586 logic cells. At the top, the 14,162 cells moved from SLVT to LVT hold 2,351 logic cells and the 24,316 moved from LVT to RVT hold 2,894. Fill and decap cells draw no leakage in sign-off's power.

Leakage of the slice
--------------------

Sign-off's leakage of each slice, summed from its per-instance power by flavour, in uW:

.. list-table::
   :header-rows: 1

   * - cells
     - 1.2 slice
     - 1.4 slice
     - change
   * - four SRAMs
     - 515.60
     - 515.60
     - 0
   * - RVT
     - 24.72 (11,532 cells)
     - 23.29 (10,587 cells)
     - -1.43
   * - of which hold buffers
     - 1.48 (1,259 cells)
     - 0.21 (324 cells)
     - -1.27
   * - LVT
     - 13.28 (565 cells)
     - 12.47 (432 cells)
     - -0.81
   * - SLVT
     - 7.62 (33 cells)
     - 19.31 (188 cells)
     - +11.68
   * - standard cells
     - 45.62
     - 55.06
     - +9.45
   * - all, the sign-off figure
     - 561.22
     - 570.66
     - +9.45

The rise of 9.4 uW lies in the 155 SLVT cells more. An SLVT cell of the 1.4 slice leaks 103 nW on average and an RVT cell 2.2 nW, so the SLVT cells add 11.7 uW, while the 935 hold buffers fewer save 1.3 uW and the LVT cells 0.8 uW. Wire has no part in leakage, and the slice's switching power rose by only 0.5 uW (0.5522 to 0.5528 mW). By stage, the repair after the tree opened a gap of 16.3 uW between the builds, global route closed 2.8 uW of it and the recovery 5.1 uW, which leaves 8.3 uW on default states and 9.4 uW at sign-off.

Top
---

The top has no build of release 1.2 in this account. Its tables count the cells of the top level alone, and the slices count as macros (8). Leakage is that of the top level's standard cells at SS, in uW.

.. list-table::
   :header-rows: 1

   * - stage
     - 1.3: RVT / LVT / SLVT
     - 1.3: SLVT in / out
     - 1.3: leakage
     - 1.4: RVT / LVT / SLVT
     - 1.4: SLVT in / out
     - 1.4: leakage
   * - floorplan
     - 24,095 / 459 / 284
     -
     - 69.68
     - 24,082 / 477 / 286
     -
     - 70.04
   * - placement
     - 24,398 / 4,953 / 1,342
     - 1,133 / 75
     - 189.49
     - 23,840 / 5,439 / 1,729
     - 1,520 / 77
     - 208.77
   * - clock tree and its repair
     - 24,088 / 4,887 / 2,056
     - 1,194 / 480
     - 263.49
     - 24,135 / 5,106 / 2,327
     - 1,268 / 670
     - 267.21
   * - global route and its repair
     - 24,407 / 3,662 / 3,943
     - 2,312 / 425
     - 383.36
     - 23,381 / 4,526 / 4,439
     - 2,541 / 429
     - 426.05
   * - detailed route
     - 24,407 / 3,662 / 3,943
     - 0 / 0
     - 383.36
     - 23,381 / 4,526 / 4,439
     - 0 / 0
     - 426.05
   * - routed repair, functional mode
     - 24,570 / 3,664 / 3,918
     - 1 / 26
     - 382.28
     - 23,378 / 4,429 / 4,680
     - 270 / 29
     - 451.64
   * - routed repair, shift mode (1.3: with fill)
     - 24,570 / 3,664 / 3,918
     - 0 / 0
     - 382.28
     - 23,378 / 4,429 / 4,680
     - 0 / 0
     - 451.64
   * - leakage recovery
     -
     -
     -
     - 26,272 / 3,886 / 2,329
     - 0 / 2,351
     - 302.93
   * - spares (``r13s``, ``r14s`` ``6_final``)
     - 24,714 / 3,664 / 4,278
     - 360 / 0
     - 419.47
     - 26,416 / 3,886 / 2,689
     - 360 / 0
     - 340.13

At the top the SLVT cells come in at every repair before routing, most of them cells of synthesis and rebuffer cells, and in 1.4 also at the routed repair, which repairs setup to 40 ps. The recovery took 2,351 of them out. The spare stage adds 360 SLVT and 144 RVT cells in both builds, 37.2 uW on default states.

The SLVT share of the 1.4 top at its last stage is 8.2% (2,689 of 32,991 cells), which is the share that the own SLVT check gave on the hand-off DEF of run J (8.2% at the top, 3.4% over the die, ``build/r14-run-j.log``). The record of 1.4 had given 5.1% at the top and 2.6% over the die, figures that no run made, and now gives the check's figures. Both are well within the specification's 32%.

Grade g11
---------

The slice of the 1.1 GHz grade was complete when this account was made, from the grade's flow variant, which is not yet committed. Its top was still being laid out and is not counted.

.. list-table::
   :header-rows: 1

   * - stage
     - RVT / LVT / SLVT
     - SLVT in / out
     - leakage
   * - floorplan
     - 9,516 / 208 / 155
     -
     - 29.72
   * - placement
     - 9,715 / 735 / 136
     - 107 / 126
     - 38.12
   * - clock tree and its repair
     - 9,618 / 979 / 180
     - 44 / 0
     - 60.06
   * - global route and its repair
     - 9,992 / 804 / 113
     - 10 / 77
     - 53.56
   * - detailed route
     - 9,992 / 804 / 113
     - 0 / 0
     - 53.56
   * - routed repair, both modes
     - 10,075 / 804 / 113
     - 0 / 0
     - 53.53
   * - leakage recovery
     - 10,422 / 457 / 113
     - 0 / 0
     - 51.09
   * - spares
     - 10,474 / 587 / 113
     - 0 / 0
     - 52.66

Commands
--------

The runs below named ``scripts/vt_mix.mk`` on the command line (``make -f Makefile -f scripts/vt_mix.mk``), before the Makefile included it.

.. code-block:: text

   make vt-mix
   VT MIX 1.2-slice: 7 stages, SLVT 33 of 12,130 cells (0.3%) at eco2/6_final
   VT MIX 1.4-slice: 9 stages, SLVT 188 of 11,207 cells (1.7%) at r14s/6_final
   VT MIX 1.3-top: 8 stages, SLVT 4,278 of 32,656 cells (13.1%) at r13s/6_final
   VT MIX 1.4-top: 9 stages, SLVT 2,689 of 32,991 cells (8.2%) at r14s/6_final

   make vt-mix-g11-slice VT_MIX_GRADES=g11
   VT MIX g11-slice: 9 stages, SLVT 113 of 11,174 cells (1.0%) at g11s/6_final

   make vt-mix-cases
   clean: VT MIX rop_slice: 2 stages, SLVT 3 of 105 cells (2.9%) at base/4_cts
   missing_database: FAIL missing stage database databases/base/4_cts.odb
   unparsed_line: FAIL listings/base-4_cts.bad_line.txt line 10: cannot parse "slvt u_slice_in.g_entry[2].u_gate.u_icg"
   unreadable_database: FAIL the listing of databases/base/3_place.odb ended with status 1, see ...

The finer stages of placement (``3_3_place_gp``, ``3_4_place_resized``) were listed by the same script outside the target. The slack of each cell was read in sessions of the router with the SS and FF libraries and the slice's functional constraints: on ``r14/4_cts`` with placement estimates, and on ``r14s/6_final`` with the router's extraction.

Not done
--------

- The cause inside the router's repair for taking its sizing step back in 1.4 is not known. No layout run was made to test it.
- An SLVT to LVT step in the slice's recovery was tried only in a session, without timing closure or sign-off.
- The recovery stage still counts fill and decap cells among its candidates.
- The top of grade g11 is not counted.
