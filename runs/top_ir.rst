Top IR drop
===========

The whole sign-off run on the layout of f216e84 (started 04:39 UTC) failed its static drop check once each slice was counted with the 24.69 mW of its own run. The slices draw 198 of the 206 mW on VDD, and the top's share of the drop is 2% of the 0.63 V supply.

.. code-block:: text

   FAIL  ir           0 of 2 items passed
       fail drop/VDD: 9.1643 % (at most 2), 57.7 mV at u_slice6 (318.324, 49.296)
       fail drop/VSS: 6.6433 % (at most 2), 41.9 mV at u_slice2 (40.308, 374.16)

Cause
-----

The analysis draws each slice's current from the middle of each of its 60 supply pins on M6, which are minimum-width wires (0.032 um) across the whole slice. The top reached those pins only through its sparse M7 straps, one pair a net every 3.072 um, so most of the current ran sideways along the pins to the middle. Along one VDD pin of ``u_slice6`` (y = 47.696 um) the current grows from 0.03 mA at the slice edge to 0.31 mA next to the middle, and the drop along the pin from either end to the middle adds up to about 27 mV, half of the worst drop:

.. code-block:: text

   M6,316.4960,47.6960,M6,318.3240,47.6960,2.899e-04
   M6,318.3240,47.6960,M6,319.5680,47.6960,3.104e-04

The rest lay in the mesh above. Each bump was a single 1.6 um point on a 1.6 um M9 strap, every second strap of a net carried a bump, and M8 had one strap a net every 21.504 um, so up to 8 mA left each bump along one M9 strap:

.. code-block:: text

   M9,44.8880,268.3800,M9,44.8880,269.4800,8.063e-03

Change
------

``flow/dione_rop/pdn_post.tcl`` now draws:

- a band of M7 straps 15.36 um wide over the middle of every slice, on the second and fourth tracks of each reserved period, VDD and VSS in alternate periods. The band ends 0.5 um short of the sparse straps on the same tracks, and it stays over the slices, clear of the spines and the corner square.
- M8 straps of each net every 5.376 um in place of 21.504 um, at the same 1.6 um width.
- M9 straps in pairs of a net 5.376 um apart, so that the bump straps keep their places and the 21.504 um pitch.
- M8 to M9 via arrays at a 0.24 um cut pitch in place of 0.12 um, to keep the via count down on about eight times as many crossings.

In ``signoff/dione_rop.toml`` each 16 um bump pad is given as five points along each strap of its own net under the pad, 3.2 um apart, in place of one point at the bump's centre. The bump places are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - f216e84, whole run
     - this change, partial run
   * - IR drop VDD % (limit 2)
     - 9.16 (57.7 mV at u_slice6)
     - 1.47 (9.23 mV at u_slice7)
   * - IR drop VSS % (limit 2)
     - 6.64 (41.9 mV at u_slice2)
     - 1.50 (9.48 mV at u_slice0)
   * - setup slack ns (SS)
     - +0.033
     - +0.029
   * - hold slack ns (worst corner)
     - +0.002
     - +0.001
   * - M7 / M8 / M9 straps
     - 592 / 50 / 43
     - 1,632 / 199 / 85
   * - vias M6-M7 / M7-M8 / M8-M9
     - 71,692 / 5,830 / 73,008
     - 119,692 / 37,564 / 120,348
   * - router markers
     - 76
     - 76
   * - sign-off routing check
     - pass
     - pass

The 76 router markers are the same pins on the notch edges as before, and the sign-off routing check passed on the new views (6 of 6 items). The rules report passes on the routed database:

.. code-block:: text

   M6: 2097 reserved tracks at 0.016 + 0.256 n um, 193847 shapes checked, 0 on reserved tracks, 2097 blocked
   M7: 1782 reserved tracks at 0.016 + 0.256 n um, 184004 shapes checked, 0 on reserved tracks, 1782 blocked
   RULES PASS

Result
------

The partial run on the new views passed its power, ir and slack checks:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 541 s
           note: static, with ideal supplies: VDD at the 630 points of power.sources; VSS at the 521 points of power.sources

   drop/VDD  pass  1.4657 % (at most 2), 9.23 mV at u_slice7 (406.644, 49.296)
   drop/VSS  pass  1.5049 % (at most 2), 9.48 mV at u_slice0 (40.308, 165.264)

The worst points are still at the middles of slices, at about 9 mV against 58 before. The routing changed with the grid, and the slack moved with it. Setup fell from +32.9 to +28.5 ps at SS. The worst hold is now 1.1 ps at FF, from ``frag0_quad_y[2]`` into the distributor's first queue, against 2.5 ps at SS before. Both pass, but hold has little left.

Runs
----

The top was taken from its netlist to GDS and views with the new grid, on the routed slice's views, and sign-off ran ``--only power,ir,slack`` and then ``--only routing`` on those views. DRC, LVS and the rest of the whole run were not run on this layout. The denser M8 and M9 straps and via arrays still need the DRC check of a whole run.
