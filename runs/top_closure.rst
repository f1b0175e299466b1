Top closure
===========

The top was closed on the reworked power grid of 3360c02 with three changes: the hold repair keeps a larger margin, the rules report gained an outline check, and the slice's utilization is judged at the stage its outline is sized for. Three attempts to clear the router's markers on the notch pins were made and dropped. Each layout run below took the top from its netlist to GDS on the routed slice's views in two to five minutes with eight threads, and each was judged by a partial sign-off run of the slack and routing checks.

.. image:: dione_rop-units.png
   :width: 400

The pictures of both levels (``dione_rop-units.png``, ``rop_slice-units.png``) are written by ``make top-units-image slice-units-image`` from ``flow/units_image.tcl``, with the power grid hidden and the units in colour.

Hold at the top
---------------

With 10 ps kept by the hold repair at global route, sign-off read 1.1 ps at FF on the reworked grid:

.. code-block:: text

   Startpoint: frag0_quad_y[2] (input port clocked by gpu_clk)
   Endpoint: u_distributor.g_queue[1].ring[0][54]$_SDFFE_PP0P_
   0.2273 ^ u_distributor.g_queue[1].ring[0][28]$_SDFFE_PP0P_/CLK   (reference of the input budget)
   0.2607 ^ u_distributor.g_queue[1].ring[0][54]$_SDFFE_PP0P_/CLK   (capture)
       0.0011   slack (MET)

Every input budget counts from the mean clock arrival of the top's registers, with a minimum input delay of 0 and the input's driving buffer. The distributor's queues near the inside corner are clocked up to 35 ps after that mean, so these paths need about 40 ps of data delay at FF, and the repair builds it from hold buffers. The repair measures hold on the wire estimates of global routing, and these overstate the hold of such short paths. On the final layout the repair's last figure at global route was +35.0 ps. The same database timed at FF alone, with the flow's wire values and placement estimates, reads +19.9 ps at worst, and one of the paths (``frag0_color[28]`` into ``u_distributor.g_queue[0].ring[0][32]``) reads +20.4 ps there and +8.9 ps on the routed extraction. Its data path is 9 ps faster once routed, and its capture clock's lead over the reference register grew from 31.4 to 33.7 ps. The 10 ps kept at global route were therefore not enough, and the repair now keeps 35 ps.

Worst hold and setup slack from sign-off, in ps. The setup figure is for SS, the worst corner for setup. Each column is one layout run.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - 3360c02, hold kept 10 ps
     - 25 ps
     - 25 ps, setup kept 30 ps
     - 20 ps, pin pockets
     - 20 ps, pockets and blockers
     - 35 ps (e4ec406)
   * - func, SS hold
     - +2.8
     - +15.8
     - +29.0
     - +17.4
     - +1.5
     - +20.1
   * - func, TT hold
     - +1.5
     - +15.9
     - +18.0
     - +16.8
     - +5.4
     - +13.3
   * - func, FF hold
     - +1.1
     - +16.5
     - +4.2
     - +12.6
     - +5.3
     - +9.3
   * - shift, SS / TT / FF hold
     - +2.8 / +1.5 / +1.1
     - +15.8 / +15.9 / +16.5
     - not read
     - +17.4 / +16.8 / +12.6
     - +1.5 / +5.4 / +5.3
     - +20.1 / +13.3 / +9.3
   * - func, SS setup
     - +28.5
     - +26.0
     - -17.5
     - +30.9
     - +41.9
     - +34.7

Hold varies by more than 10 ps between layout runs that differ only in the notch pins, so a margin that merely covered the first loss was not enough. With 25 ps, the hold buffers on ``frag0_valid`` cost setup 2.5 ps against the grid's run. Asking the repair for 30 ps of setup margin as well led to a path of rebuffered long wires in the write packer that missed setup by 17.5 ps, and that setting was dropped. The kept 35 ps inserted 4,614 hold buffers at global route, against 1,646 with 10 ps, and leaves the lowest hold of the runs above 9 ps with setup better than before.

Router markers on the notch pins
--------------------------------

Every layout run with pins on the notch edges ends with 76 router markers, a short and an end-of-line spacing miss at each of the 38 pins of the tile descriptor and done handshakes, ``gpu_clk`` and ``gpu_rst_n``:

.. code-block:: text

   violation type: Short
       srcs: net:gpu_rst_n obstruction:
       bbox = (102.9110, 121.2000) - (102.9130, 121.2240) on Layer M4
   violation type: Lef58SpacingEndOfLine
       srcs: net:gpu_rst_n obstruction:
       bbox = (102.9120, 121.1600) - (102.9120, 121.2640) on Layer M4

The floorplan covers the notch with an obstruction on every layer, from the inside corner (102.912, 119.040) to the bounding box's north-east corner, and the pins on the notch edges end exactly on it. The router holds every wire to the wide-metal spacing of 0.072 um from an obstruction, and counts a pin that touches one as a short. Three changes of the obstruction in the pin script were tried:

.. list-table::
   :header-rows: 1

   * - change
     - router markers
     - sign-off routing check
   * - obstruction set back by 0.096 um from the notch edge along each pin group
     - 0
     - 3 spacing misses, wires of other nets 0.033 um from the notch edge
   * - a pocket 0.096 um deep and 0.096 um wider than the pin on each side in front of each pin
     - 0 (114 with pockets one track wide)
     - 1 spacing miss, a wire on the track next to a pin, 0.061 um from the notch edge
   * - pockets as above, their sides closed by blockers of minimum design-rule width
     - 0
     - 6 spacing misses, against the blockers, which the check holds to the wide-metal spacing

The sign-off routing check holds every wire to the wide-metal spacing from the notch and exempts the pins, so any opening in the obstruction lets the router bring other wires closer than the check allows. Each change was reverted, and the obstruction stays as the floorplan draws it. The 76 markers stay. They lie on the pins' own shapes, which meet the die edge as pins of an abutted block must, and no wire of another net is involved. Over them, the sign-off routing check and DRC pass in the whole run, and the rules report finds no metal outside the outline.

Outline check
-------------

The rules report now also fails on any wire, via, supply or pin shape that overlaps the area outside the die outline. A new case routes a wire into the notch of an L-shaped die and must fail:

.. code-block:: text

   rules/outside_outline: FAIL long_signal outside the die outline on M6: (1.484 4.160) (5.016 4.192)

On the final top (e4ec406) the report checks 2.33 million shapes and finds none outside the outline.

Slice utilization
-----------------

The slice's outline is sized for 50% utilization of the scan netlist's cells, taps and SRAMs, rounded to the 0.768 um outline grid. The check now judges that figure on the floorplan database, and reports the routed figure beside it:

.. code-block:: text

   slice sized: core 75.384 x 91.530 um, 6899.9 um2, cells 2000.7 um2, taps 29.9 um2, macros 1404.5 um2
   slice utilization 49.8% at the scan netlist (pass, 50% must lie between 49.3% one 0.768 um step wider and 50.3% one narrower)
   slice routed: core 75.384 x 91.530 um, 6899.9 um2, cells 2194.9 um2, taps 29.9 um2, macros 1404.5 um2
   slice utilization 52.6% routed (reported only)

The channels between slices are fixed by the floorplan and are 10.752 um at both stages, against 12 um.

Whole run on the reworked grid
------------------------------

``signoff run signoff/dione_rop.toml -j 8 --record`` ran from 06:52 to 07:29 UTC on the views of e4ec406 (the layout is the same, byte for byte, at 4ec56f0, whose change is a comment). It passed every check of the grid's new straps and vias and failed only on the pending row of the IR drop, which no longer had anything to cover:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 199 s
   PASS  lvs          7 of 7 items passed, 411 s
   PASS  routing      6 of 6 items passed, 764 s
   FAIL  ir           2 of 3 items passed, 951 s
           fail pending/*: nothing fails under the pending row dione_rop:ir: remove the row
   PASS  drc          3 of 3 items passed, 2168 s
           note: the deck ran on 497 of the die's 2484 windows; --seed draws others
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL dione_rop (not signed off): 28 passed; failed: ir

   drop/VDD  pass  1.4657 % (at most 2), 9.23 mV at u_slice7 (406.644, 49.296)
   drop/VSS  pass  1.5049 % (at most 2), 9.48 mV at u_slice0 (40.308, 165.264)

The row was removed (582e2bc), and ``signoff/pending`` is gone. The run's figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - f216e84, whole run
     - e4ec406, whole run
   * - IR drop VDD / VSS % (limit 2)
     - 9.16 / 6.64
     - 1.47 / 1.50
   * - setup slack ps, func SS
     - +32.9
     - +34.7
   * - hold slack ps, func SS / TT / FF
     - +2.5 at the worst corner
     - +20.1 / +13.3 / +9.3
   * - clock skew ps, port skew ps
     - 71.8, 38.5
     - 76.8, 44.7
   * - cell area um2 (without slices)
     - 5,719
     - 6,357
   * - wire length um
     - 552,920
     - 557,752
   * - power mW
     - 206.0
     - 206.0
   * - router markers
     - 76
     - 76
   * - DRC, LVS
     - clean
     - clean

The cell area grew by the hold buffers. DRC judges a sample of the die's windows in each run, and the sample differs from run to run.

``make signoff`` from a clean checkout
--------------------------------------

``make signoff SIGNOFF_JOBS=8`` ran once, from 07:31 to 08:15 UTC (44 min 35 s), in a fresh clone of main at 4ec56f0 with an empty build folder and an empty home. It synthesized both levels, took the slice and then the top to GDS and their views, ran the sign-off command on each level, and then ``make checks``:

.. code-block:: text

   signoff: commit 4ec56f034a333bc0c6cda518f3b291ed96f2f867
   signoff run signoff/rop_slice.toml
   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/dione_rop.toml
   SIGNOFF PASS dione_rop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make checks
   signoff: passed rop_slice dione_rop checks, not signed off nothing

The rebuilt views equal those of the runs above byte for byte (the slice's netlist, SPEF, abstract and timing models, the top's DEF, netlist and SPEF), so the figures are the same: the slice at setup +14.0 ps and hold +11.4 ps, the top at setup +34.7 ps, hold +9.3 ps and IR drop 1.47% and 1.50%. The top's record check compared its figures with ``runs/signoff.csv`` (20 of 20 within 2%). The build took about 3 minutes, the slice's run 9, the top's 32 (DRC 32 of them, beside the other checks) and the checks 1. The own checks gave the figures of ``runs/own_checks.rst``.
