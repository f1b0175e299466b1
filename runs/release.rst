Releases
========

Release 1.0
-----------

Release 1.0 is the layout of 4ec56f0, with the RTL of be01b76. It was built once by ``make signoff`` from a fresh clone of main with an empty build folder and an empty home (``runs/top_closure.rst``), and the sign-off command then judged both levels again with the release bars, in the same clone and on the same build, one level after the other, from 08:18 to 09:00 UTC:

.. code-block:: text

   signoff run signoff/rop_slice.toml --release -j 8 --out build/signoff/release/rop_slice
   signoff run signoff/dione_rop.toml --release -j 8 --out build/signoff/release/dione_rop

Verdicts
~~~~~~~~

.. code-block:: text

   make signoff (07:31 to 08:15 UTC, 44 min 35 s)
   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dione_rop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: passed rop_slice dione_rop checks, not signed off nothing

   release runs
   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (493 s)
   SIGNOFF PASS dione_rop: 30 passed; not applicable: frozen, antenna, rebuilt, faults            (2028 s)

Each report (``report.json``) of the release runs holds ``"release": true``. Nothing stands in a pending list.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - rop_slice
     - dione_rop
   * - setup slack, worst corner (SS)
     - +14.0 ps
     - +34.7 ps
   * - hold slack, worst corner
     - +11.4 ps (FF)
     - +9.3 ps (FF)
   * - static IR drop
     - 0.37%
     - 1.47% VDD, 1.50% VSS
   * - power
     - 24.7 mW
     - 206.0 mW, the slices included
   * - cells in synthesis
     - 9,879
     - 24,724
   * - die
     - 77.568 x 93.696 um
     - L in a 456.192 x 536.832 um box, 244,898 um2
   * - mutants caught, coverage
     - 90% and 100%, 100% of lines
     - 93.3% and 100%, 99.9% of lines and 99.2% of branches

Slice paths into and out of the SRAMs rest on the SRAM's typical view with a 10% derate, so their slack is an estimate.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` was run in the same clone while the top's release run went on, in about 90 s, and wrote the views of both levels into ``build/handoff`` (``doc/integration.rst``). Each hand-off SDC was read back in a fresh OpenSTA session without a warning, the top's timing models were written at SS, TT and FF, and the rules reports of both levels passed on the hand-off databases. The views are not committed. They are rebuilt from the committed files by ``make signoff handoff``.

DRC coverage
~~~~~~~~~~~~

The sign-off DRC judges a sample of each level's 10 um windows in a run, and ``--seed`` draws another. On the release layouts (the build of a clean checkout of 4ec56f0) the drc check was run again with further seeds, each with its own ``--out`` (``signoff run signoff/NAME.toml --only drc --seed N -j 2``), three side by side. Every run passed with no marker in a judged rule. The report gives only the number of windows, so ``scripts/drc_coverage.py`` places each run's clips (``drc/windowK.gds``) on the die's window grid and counts the windows judged over all runs. A clip that holds only the nearest tap cell lies in the notch, outside the L, and is not counted, nor is one that fits several windows. The script exits 1 without counts on a run whose drc folder holds no clips (a copy of seed 1's report without its folder: ``no window list``). The draw favours windows that hold much signal wire, so later seeds add few windows. The slice's unjudged windows are mostly those over the four bank macros.

.. list-table::
   :header-rows: 1

   * - level
     - runs (seeds)
     - windows judged, distinct
     - share of all windows
     - share of the windows over the outline
   * - rop_slice
     - 9 (default, 1 to 8)
     - 58 of 80
     - 72.5%
     - 72.5%
   * - dione_rop
     - 6 (default, 1 to 5)
     - 705 of 2,484
     - 28.4%
     - 705 of 1,014, 69.5%

No run found a marker. 22 windows of the slice and 309 windows of the top over its outline have not been judged by any run, and the stock rules, which stock blocks break too, are counted by the command and not judged anywhere.

Not run
~~~~~~~

- The sign-off DRC judges a sample of the windows of each level, and the runs above cover 72.5% of the slice's windows and 69.5% of the top's windows over its outline. No run has covered every window.
- The kit has no antenna rules, and the sign-off command's LVS traces metal and vias to the cells' pins without extracting devices.
- No fault is planted in a copy of the project (``[[fault]]``), so the faults check had nothing to judge.
- The 76 router markers on the notch pins stay, as ``runs/top_closure.rst`` records.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1 on its routed top (``runs/eco1.rst``). The slice is that of 1.0. It was built once by ``make signoff`` from a fresh clone of main at 69f019e with an empty build folder and an empty home, which rebuilt release 1.0 from its sources, made the ECO on its routed top, judged the three configurations and ran the project's own checks on the layouts of both releases:

.. code-block:: text

   make signoff SIGNOFF_JOBS=8 (14:01 to 15:43 UTC, 101 min 25 s)
   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dione_rop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dione_rop-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: passed rop_slice dione_rop dione_rop-eco1 checks, not signed off nothing

The ECO's run judged frozen (7 of 7, the one change allowed), goals (cells added 4, removed 1, nets routed again 12), levels (the slice's run of the same build on its GDS) and record (21 of 21 figures within 2% of ``runs/signoff.csv``). The build of both levels and the ECO took about 10 minutes, the slice's run 10, the top's 35 and the ECO's 41, with other runs on the machine for most of that time.

The sign-off command then judged the ECO and the slice again with the release bars, in the same clone and on the same build, and each report holds ``"release": true``:

.. code-block:: text

   signoff run signoff/dione_rop-eco1.toml --release -j 14 --out build/signoff/release/dione_rop-eco1
   SIGNOFF PASS dione_rop-eco1: 31 passed; not applicable: antenna, rebuilt, faults   (1373 s)
   signoff run signoff/rop_slice.toml --release -j 14 --out build/signoff/release/rop_slice
   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (about 6 min)

Both release runs were made one after the other, from 15:46 to 16:17 UTC, after the hand-off views had been written.

Figures
~~~~~~~

Figures of that run. The ECO leaves every figure of the top as it was in 1.0, because it adds four gates on one path of the tile sequencer and routes twelve nets again. Setup and hold slack are those of 1.0 at every corner and mode, which shows that none of the worst paths runs through the change.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (dione_rop)
     - 1.1 (dione_rop-eco1)
   * - setup slack, func, SS, TT, FF
     - +34.7, +167.0, +229.5 ps
     - +34.7, +167.0, +229.5 ps
   * - hold slack, func and shift, SS, TT, FF
     - +20.1, +13.3, +9.3 ps
     - +20.1, +13.3, +9.3 ps
   * - static IR drop
     - 1.47% VDD, 1.50% VSS
     - 1.47% VDD, 1.50% VSS
   * - power
     - 206.0 mW
     - 206.0 mW
   * - DRC, on the sampled windows
     - 0
     - 0
   * - cells added, removed, nets routed again
     -
     - 4, 1, 12
   * - cells in synthesis
     - 24,724
     - 24,796
   * - mutants caught, coverage
     - 93.3% and 100%
     - 93.3% and 100%

Hand-off views
~~~~~~~~~~~~~~

``make eco-handoff`` writes the views of release 1.1 into ``build/handoff-1.1``: the ECO top's GDS, DEF, database, netlists, parasitics, SDC of both modes and timing models at SS, TT and FF, beside the slice's views of 1.0. In the same clone, after ``make signoff``, ``make handoff eco-handoff`` wrote the views of both releases in 2 min 49 s. Both SDC readbacks of each level printed no warning, the top's models of 1.1 were written at all three corners, and the rules reports passed. The views are not committed.

Not run
~~~~~~~

- The windows that hold the ECO's new cells were not among those judged by the ECO's DRC (``runs/eco1.rst``). A later draw on the 1.1 layout with seed 13 judged all three, with no marker (``runs/eco2.rst``).
- The ECO adds no ``[[fault]]``.

Release 1.2
-----------

Release 1.2 adds spare-cell groups to the routed slice of 1.0 and the routed top of 1.1 (``runs/eco2.rst``). It was built once by ``make signoff`` from a fresh clone of main at a1c714c with an empty build folder and an empty home. The run rebuilt release 1.0 from its sources, made ECO 1 on its routed top, added the spares to the routed slice and to the routed top of 1.1, judged the five configurations and ran the project's own checks on the layouts of every release:

.. code-block:: text

   make signoff SIGNOFF_JOBS=10 (18:07 to 20:04 UTC, 1 h 56 min 20 s)
   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dione_rop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dione_rop-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rop_slice-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dione_rop-eco2: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: passed rop_slice dione_rop dione_rop-eco1 rop_slice-eco2 dione_rop-eco2 checks, not signed off nothing

The build of every layout took 6 minutes. The sign-off runs took 9 minutes (slice), 30 (top), 29 (ECO 1), 8 (slice of 1.2) and 28 (top of 1.2), and the own checks 7, with DRC draws of the 1.2 layouts beside them. Both 1.2 runs judged frozen (the spare flip-flops excepted from the clock tree comparison), goals (cells added 182 and 504, removed 0, nets routed 44 and 154) and record, and the top's run judged levels on the slice run of 1.2 in the same build. Each DEF of 1.2 equals the one of the layouts that ``runs/eco2.rst`` records byte for byte. The GDS files differ from those of earlier builds only in the date fields of their records (936 bytes of the slice's 20.7 MB).

The own checks passed on the 1.2 layouts: flat setup +20.6 ps at SS and +219.5 ps at FF, hold +24.1 ps and +12.1 ps, skew 84.7 ps and 73.2 ps, the SLVT share, the floorplan figures, scan shift through every chain, the four-state reset run, and the spare check (``SPARES PASS rop_slice``, ``SPARES PASS dione_rop``). The rules reports passed on both 1.2 databases.

The sign-off command then judged both 1.2 configurations again with the release bars, in the same clone and on the same build, and each report holds ``"release": true``:

.. code-block:: text

   signoff run signoff/dione_rop-eco2.toml --release -j 12 --out build/signoff/release-dione_rop-eco2
   SIGNOFF PASS dione_rop-eco2: 31 passed; not applicable: antenna, rebuilt, faults   (1502 s)
   signoff run signoff/rop_slice-eco2.toml --release -j 12 --out build/signoff/release-rop_slice-eco2
   SIGNOFF PASS rop_slice-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults   (380 s)

Hand-off views
~~~~~~~~~~~~~~

In the same clone, ``make handoff`` wrote the views of releases 1.0, 1.1 and 1.2 in 284 s, beside the top's release run. Every SDC readback printed no warning (``rop_slice``: 1 clock, 68 inputs, 80 outputs; ``dione_rop``: 2 clocks, 231 inputs, 267 outputs), the top's models were written at SS, TT and FF for each release (500 pins each), and the rules reports passed. ``build/handoff-1.2`` holds the 1.2 slice's views, the 1.2 top's views and ``rop_slice.spares.txt`` (182 spares) and ``dione_rop.spares.txt`` (504 spares). The views are not committed.

DRC coverage of 1.2
~~~~~~~~~~~~~~~~~~~

Besides its whole run, the 1.2 slice was drawn with seeds 1 to 8 and the 1.2 top with seeds 1 and 2 (61 minutes each on three cores), in the same clone (``signoff run signoff/NAME.toml --only drc --seed N``, each with its own ``--out``). ``scripts/drc_coverage.py`` over those runs counts 58 of the slice's 80 windows (72.5%, as on 1.0) and 512 of the top's 1,014 windows over its outline (50.5%), with no marker. ``runs/eco2.rst`` gives which spare groups lie in judged windows.

Not run
~~~~~~~

- The DRC sample of 1.2 leaves 22 windows of the slice, among them those of one spare group, and 502 windows of the top over its outline unjudged, among them those of six spare groups and part of two more.
- The power check reads leakage at its default corner (TT). The spares' leakage at SS was not computed.
- No ``[[fault]]`` is planted.

Release 1.3
-----------

Release 1.3 lays the top of 1.2 out again with hold closed at its cause (``runs/r13.rst``). It was built once by ``make signoff`` from a fresh clone of main at d542fe9 with an empty build folder and an empty home. The run rebuilt releases 1.0, 1.1 and 1.2 from their sources, laid out the top of 1.3, judged the six configurations and ran the project's own checks on the layouts of every release:

.. code-block:: text

   make signoff SIGNOFF_JOBS=10 (00:14 to 02:54 UTC, 2 h 39 min 48 s)
   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dione_rop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dione_rop-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rop_slice-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dione_rop-eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dione_rop-r13: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: passed rop_slice dione_rop dione_rop-eco1 rop_slice-eco2 dione_rop-eco2 dione_rop-r13 checks, not signed off nothing

The build of every layout took 7 minutes. The sign-off runs took 9 minutes (slice), 33 (top), 33 (ECO 1), 8 (slice of 1.2), 29 (top of 1.2) and 29 (top of 1.3), and the own checks 11, with DRC draws of the 1.3 top on another build beside them. The DEF files of 1.0, 1.1 and 1.2 equal those of the 1.2 release byte for byte (``rop_slice``, ``dione_rop``, ``dione_rop-eco1``, ``rop_slice-eco2`` and ``dione_rop-eco2``), and so does the 1.3 top's DEF with the one of ``runs/r13.rst``. The run of ``dione_rop-r13`` judged frozen (ports, pins, pin order and outline against the 1.2 top), goals (cell area 5,551.1 um2 of at most 6,250, power 205.896 mW of at most 206.0), levels on the slice run of 1.2 in the same build and record, and every figure of it equals that of the whole run in ``runs/r13.rst`` but the simulation time.

The own checks passed on the 1.3 layout: flat setup +31.0 ps at SS and +202.2 ps at FF, hold +22.5 ps and +11.6 ps, skew 97.6 ps and 73.0 ps, insertion at most 546.6 ps, the SLVT share, the floorplan figures, scan shift through every chain, the four-state reset run, the spare check (``SPARES PASS dione_rop``, worst reach 27.6 um), the bump points (``BUMPS PASS``) and the hold-buffer count (``HOLD BUFFERS PASS dione_rop: 1000 of at most 1500``). The rules report passed on the 1.3 database. Every check of the earlier releases passed as before.

The sign-off command then judged the 1.3 configuration again with the release bars, in the same clone and on the same build, and its report holds ``"release": true``:

.. code-block:: text

   signoff run signoff/dione_rop-r13.toml --release -j 12 --out build/signoff/release-dione_rop-r13
   SIGNOFF PASS dione_rop-r13: 31 passed; not applicable: antenna, rebuilt, faults   (1413 s)

Hand-off views
~~~~~~~~~~~~~~

In the same clone, after the release run, ``make handoff`` wrote the views of releases 1.0, 1.1, 1.2 and 1.3 in 286 s. Every SDC readback printed no warning (``dione_rop``: 2 clocks, 231 inputs, 267 outputs), the top's models of 1.3 were written at SS, TT and FF (500 pins each), and the rules reports passed. ``build/handoff-1.3`` holds the 1.3 top's views beside the 1.2 slice's, with ``rop_slice.spares.txt`` (182 spares) and ``dione_rop.spares.txt`` (504 spares). The views are not committed.

DRC coverage of 1.3
~~~~~~~~~~~~~~~~~~~

The 1.3 top was drawn with seeds 1, 2 and 3 on the build of the working checkout at 4625e20 (61 to 69 minutes each on three cores, ``signoff run signoff/dione_rop-r13.toml --only drc --seed N``, each with its own ``--out``), while ``make signoff`` ran in the release clone. That build's GDS and the release build's differ only in the dates of the library and its cells, so ``scripts/drc_coverage.py --ignore-dates`` counts the release run's sample and the three draws together: 590 of the top's 1,014 windows over its outline (58.2%), with no marker. ``make spare-windows`` places the spares in those windows (``scripts/spare_windows.py``). 31 of the top's 36 spare groups lie wholly in judged windows, groups 3 and 32 in part, and groups 5, 9 and 16 in none. The group numbers of 1.3 are its own, since the groups were placed anew. The top's windows over a slice hold that slice's layout as merged into the top's GDS, and every spare group of the slice lies wholly in a judged window in at least one of the eight copies (group 3 in ``u_slice0`` and ``u_slice4``). Two further draws of the slice alone (seeds 9 and 10, 8 minutes each) judged 47 of its 80 windows and not the two that hold its group 3, (5,1) and (6,1).

Not run
~~~~~~~

- The slice is that of 1.2, with its 1,259 hold buffers. Its chains were stitched by location before its tree, as the top's were, and were not changed in this release.
- The ``fab_clk`` registers that capture from the AHB-Lite ports are not on a branch of their own. At SS 87 of them lie after that clock's reference, by at most 1.4 ps.
- The DRC sample of 1.3 leaves 424 of the top's 1,014 windows over its outline unjudged, among them those of spare groups 5, 9 and 16 and part of groups 3 and 32.
- The power check reads leakage at its default corner (TT). The spares' leakage at SS was not computed.
- No ``[[fault]]`` is planted.

Release 1.4
-----------

Release 1.4 lays both levels out again, the slice with its hold closed at its cause and the top on it with its clock branches balanced leaf by leaf (``runs/r14.rst``). A first run of ``make signoff`` from a fresh clone of 8f987e7 ran five judgements at a time, and after 42 minutes the kernel killed the run of ``dione_rop-eco1`` for memory (``Out of memory: Killed process ... anon-rss:7169440kB``), 230 s into it. That run was stopped. Its builds had already rebuilt the DEF files of 1.0 to 1.3 equal to those of the 1.3 release byte for byte, and those of 1.4 equal to the working build's. ``make signoff`` now runs three judgements at a time at four threads each.

The second run, from a fresh clone of f7302f3 with an empty build folder and an empty home, passed:

.. code-block:: text

   make signoff (08:52 to 12:05 UTC, 3 h 12 min 47 s)
   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_slice-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_slice-r14: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dione_rop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dione_rop-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dione_rop-eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dione_rop-r14: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dione_rop-r13: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: passed rop_slice dione_rop dione_rop-eco1 rop_slice-eco2 dione_rop-eco2 dione_rop-r13 rop_slice-r14 dione_rop-r14 checks, not signed off nothing

The builds of every layout took 13 minutes. The three slice runs took 19 minutes side by side, the own checks 19 minutes, and the tops, three at a time, 78 to 83 minutes each, the mutants and the DRC sample taking most of it. The DEF files of 1.0 to 1.3 equal those of the 1.3 release byte for byte (``rop_slice``, its floorplan, ``dione_rop``, ``dione_rop-eco1``, ``rop_slice-eco2``, ``dione_rop-eco2`` and ``dione_rop-r13``), and those of 1.4 those of the layouts that the whole runs of ``runs/r14.rst`` judged. The 1.4 slice's LEF and pin order equal those of 1.2 byte for byte. The own checks passed on the layouts of every release, on 1.4 with the figures of ``runs/r14.rst`` (skew 86.8 ps at SS against 90, ``HOLD BUFFERS PASS rop_slice: 324 of at most 400`` and ``HOLD BUFFERS PASS dione_rop: 739 of at most 1500``).

The sign-off command then judged both 1.4 configurations again with the release bars, in the same clone and on the same build, one after the other:

.. code-block:: text

   signoff run signoff/rop_slice-r14.toml --release -j 14 --out build/signoff/release-rop_slice-r14
   SIGNOFF PASS rop_slice-r14: 30 passed; not applicable: antenna, rebuilt, levels, faults   (441 s)
   signoff run signoff/dione_rop-r14.toml --release -j 14 --out build/signoff/release-dione_rop-r14
   SIGNOFF PASS dione_rop-r14: 31 passed; not applicable: antenna, rebuilt, faults             (1474 s)

Both reports hold ``"release": true``.

Hand-off views
~~~~~~~~~~~~~~

In the same clone, while the tops of 1.3 and 1.4 were being judged, ``make handoff`` wrote the views of releases 1.0 to 1.4 in 632 s. Every SDC readback printed no warning, among them the six port-form files of the 1.4 top (``dione_rop.func.slow.sdc`` to ``dione_rop.shift.fast.sdc``: 2 clocks, 231 inputs, 267 outputs, 990 and 992 budgets), and every scan chain description matched the scan shift simulation of its release (``scan description: PASS rop_slice, 4 chains, 3436 flip-flops as flushed`` and ``scan description: PASS dione_rop, 6 chains, 36092 flip-flops as flushed``, ten times). ``build/handoff-1.4`` holds both 1.4 levels with their lists of spares (182 and 504). The views are not committed.

Not run
~~~~~~~

- The DRC sample of the 1.4 layouts is the sign-off command's default (36 of the slice's 80 windows, 497 of the top's 2,484); no further draw was made, so the spare groups of 1.4 were not mapped against judged windows.
- The top's branches are balanced on placement estimates. The routed spread is about twice that, and the die's flat skew at SS is 86.8 ps against the 90 ps target.
- The ``fab_clk`` registers that capture from the AHB-Lite ports are not on a branch of their own.
- The power check reads leakage at its default corner (TT). No ``[[fault]]`` is planted.

Release 1.5
-----------

Release 1.5 is the 1.1 GHz grade of the block (``runs/g11.rst``): both levels of 1.4 laid out again at a ``gpu_clk`` of 909 ps, with the RTL, ports, pins, pin order and outlines of 1.4. ``make signoff`` now builds the layouts one at a time in a chain (slices first) and starts each judgement once its layout is built, three at a time (finding K3).

Two runs from fresh clones were stopped early. The first, of 7ebb69c, stopped two minutes in: the 1.4 slice's build compares its LEF with that of the 1.2 slice, which the new order had not built yet; the 1.4 and 1.5 slice builds now build the slice they compare with first (5e141a1). The second, of 5e141a1, was stopped after 20 minutes, when the trim of hold buffers (run P of ``runs/g11.rst``) was added to the 1.5 top's flow.

The third run, from a fresh clone of 1cc7397 with an empty build folder and an empty home, printed:

.. code-block:: text

   make signoff (19:07:11 to 22:02:31 UTC, 2 h 55 min 20 s; builds and judgements 10,520 s)
   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_slice-r14: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_slice-g11: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_slice-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dione_rop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dione_rop-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dione_rop-r14: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dione_rop-r13: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL dione_rop-g11 (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, faults
           fail port_buffers: 4 ports meet logic with no buffer or pad between: frag0_color[0], frag0_color[11], frag0_color[5], frag1_mask[0]
   SIGNOFF PASS dione_rop-eco2: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: passed rop_slice dione_rop dione_rop-eco1 rop_slice-eco2 dione_rop-eco2 dione_rop-r13 rop_slice-r14 dione_rop-r14 rop_slice-g11, not signed off dione_rop-g11 (FAIL) checks (FAIL)

The layouts took 33 minutes to build, 15 of them the 1.5 top (``build/signoff/built``), and the CI run of the same commit (25 of 25 steps passed) shared the machine for its first 17 minutes. CI passed 25 of 25 steps again at 4c791c8. The DEF files of 1.0 to 1.4 equal those of the 1.4 release byte for byte (nine files: ``rop_slice``, its floorplan, ``dione_rop``, ``dione_rop-eco1``, ``rop_slice-eco2``, ``dione_rop-eco2``, ``dione_rop-r13``, ``rop_slice-r14``, ``dione_rop-r14``), the 1.5 slice's DEF equals that of the working build's whole run, and its LEF and pin order equal those of 1.4.

The 1.5 top of this run passed every check of the sign-off command but one, goals included (cell area 5,887.1 um2 against at most 5,890; setup +5.0 ps, hold +9.3 ps, 217.93 mW, 1,799.28 nJ). The trim of run P had taken out four hold buffers that were the only buffers of their fragment input ports, and the port-buffer check failed on them. The project's own checks passed on the layouts of every release up to 1.4. On 1.5 they failed flat setup at SS (-28.9 ps on ``scan_out[2]``, 14 ends) and the flat skew at SS (96.3 ps against 90), and passed scan shift through every chain, the four-state reset run, the SLVT share, the floorplan figures and the rules reports. The recipe of ``make g11-checks`` at 1cc7397 stopped at the first failure, so its spare, bump and hold-buffer checks were run by hand in the clone with the same commands (``SPARES PASS`` at both levels, worst reach 18.5 and 27.1 um; ``BUMPS PASS``; ``HOLD BUFFERS PASS rop_slice: 239 of at most 400``, ``HOLD BUFFERS PASS dione_rop: 1402 of at most 1500``); since 1a0d549 the recipe runs them all and fails at the end.

The trim was then made to keep every hold buffer on a port's net (8aaec08, and 4c791c8, whose first form read the supply pins too and kept every buffer). In the same clone, pulled to 4c791c8, ``make g11-views g11-final-rules`` laid the 1.5 top out again (22:21 to 22:34 UTC): the trim took out 1,639 of 2,202 hold buffers and kept 563, 35 of them on a port's net, and the routed repair put 816 back. The slice's files did not change. The sign-off command then judged both 1.5 configurations with the release bars, one after the other:

.. code-block:: text

   signoff run signoff/rop_slice-g11.toml --release -j 8 --out build/signoff/release-rop_slice-g11
   SIGNOFF PASS rop_slice-g11: 30 passed; not applicable: antenna, rebuilt, levels, faults   (22:21:51 to 22:31:47 UTC)
   signoff run signoff/dione_rop-g11.toml --release -j 10 --out build/signoff/release-dione_rop-g11
   SIGNOFF PASS dione_rop-g11: 31 passed; not applicable: antenna, rebuilt, faults            (22:37:14 to 23:10:07 UTC)

Both reports hold ``"release": true``. The top's goals passed: cell area 5,886.35 um2 (at most 5,890), workload energy 1,799.38 nJ (at most 1,910.96), period 909 ps; setup +4.1 ps at SS and hold +9.3 ps at FF; its record check compared with the figures of run M in ``runs/signoff.csv`` within 2%. Those rows that the layout moves (slack, power, wire length, cell area) were then renewed on this layout by partial runs with ``--record`` in the same clone.

The checks of the release run of ``dione_rop-g11``, as printed (times in seconds from its start):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  parasitics   3 of 3 items passed, 152 s
   PASS  electrical   13 of 13 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  slack        36 of 36 items passed, 157 s
   PASS  frozen       4 of 4 items passed, 167 s
   PASS  corners      11 of 11 items passed, 169 s
   PASS  crossings    6 of 6 items passed, 276 s
   PASS  bench        16 of 16 items passed, 312 s
   PASS  rtl          6 of 6 items passed, 312 s
   PASS  coverage     3 of 3 items passed, 431 s
   PASS  lvs          7 of 7 items passed, 484 s
   PASS  power        4 of 4 items passed, 609 s
   PASS  macros       7 of 7 items passed, 630 s
   PASS  exceptions   3 of 3 items passed, 701 s
   PASS  clocks       16 of 16 items passed, 702 s
   PASS  constrained  19 of 19 items passed, 702 s
   PASS  sdc          21 of 21 items passed, 702 s
   PASS  routing      6 of 6 items passed, 757 s
   PASS  ir           2 of 2 items passed, 846 s
   PASS  gatesim      24 of 24 items passed, 848 s
   PASS  mutants      2 of 2 items passed, 1404 s
   PASS  drc          3 of 3 items passed, 1969 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s

``make g11-checks`` at 4c791c8 on the new top, in the same clone: scan shift through every chain, the four-state reset run, the SLVT share (15.5% at the top, 1.0% in the slice, 5.0% over the die), the floorplan figures, the rules reports, the spare checks (worst reach 18.5 and 27.1 um), the bump points and both hold-buffer counts (``HOLD BUFFERS PASS rop_slice: 239 of at most 400``, ``HOLD BUFFERS PASS dione_rop: 1379 of at most 1500``) passed. Two targets of the grade failed: flat setup at SS in the functional mode, -16.3 ps on ``scan_out[2]`` and 13 ends, among them the distributor's queue heads (-8.1 and -7.0 ps), and the flat skew at SS, 96.3 ps against 90 (81.5 ps at FF; the limit of 100 ps holds). Flat hold is +23.1 ps at SS and +9.6 ps at FF.

Hand-off views
~~~~~~~~~~~~~~

In the same clone at 4c791c8, ``make handoff`` wrote the views of releases 1.0 to 1.5 from 22:59 to 23:06 UTC. A first start, stopped at 22:53, laid out again the tops of 1.2 and 1.3, whose stages read the changed tools file, and was stopped during the 1.4 top, so that no file was written while the 1.5 top was being judged; the second laid out the 1.4 top again. Their DEF files still equal those of the 1.4 release byte for byte (all nine compared after it). Every SDC readback printed no warning, among them the six port-form files of the 1.5 top, with ``gpu_clk`` at 909 ps (2 clocks, 231 inputs, 267 outputs), and every scan chain description matched the scan shift simulation of its release (``scan description: PASS rop_slice, 4 chains, 3436 flip-flops as flushed`` and ``scan description: PASS dione_rop, 6 chains, 36092 flip-flops as flushed``, six times each). ``build/handoff-1.5`` holds both 1.5 levels with their lists of spares. The views are not committed.

Not run
~~~~~~~

- ``make signoff`` was not run again from a clean checkout of 4c791c8; the 1.5 top that the release bars judged was laid out in the clone of 1cc7397 after the pull, and the other nine configurations keep the judgements of that run.
- The DRC sample of the 1.5 layouts is the sign-off command's default; no further draw was made.
- The flat setup and the flat skew of the 1.5 top, above, stay open (README, Open items).

Releases 1.6 and 1.7
--------------------

Releases 1.6 and 1.7 are the routed tops of 1.4 and 1.5 with ECO 3 (``runs/eco3.rst``). ``make signoff`` ran from a fresh clone of b58f8a9 with an empty build folder and an empty home, from 09:32 UTC, with twelve configurations. Its verdicts by the time it was stopped:

.. code-block:: text

   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_slice-r14: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_slice-g11: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_slice-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dione_rop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dione_rop-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dione_rop-eco3: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dione_rop-r14: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dione_rop-eco2: 31 passed; not applicable: antenna, rebuilt, faults
   (dione_rop-g11 judging from 12:20, dione_rop-r13 from 13:25, dione_rop-g11-eco3 from 13:35, make checks from 13:25)

The session ended at 13:40 UTC with the run still going, before the judgements of ``dione_rop-g11``, ``dione_rop-r13`` and ``dione_rop-g11-eco3`` and the project's own checks of every release had ended, so this record gives no verdict on them. The scan shift and four-state reset simulations of the own checks had passed by then. Every layout that was compared equals the working build's byte for byte (DEF files of ``rop_slice``, ``rop_slice-r14``, ``rop_slice-g11``, ``dione_rop-r14``, ``dione_rop-eco3``, ``dione_rop-g11`` and ``dione_rop-g11-eco3``), and the own checks of the working build passed on 1.6 (``runs/eco3.rst``). The top judgements ran three at a time and took about 100 minutes each, the mutants and the DRC sample taking most of it (the DRC of ``dione_rop-eco3`` alone 6,366 s). The layouts were built one at a time between them, and the chain waited for a free job from 10:00 to 11:40 while three judgements and a waiting one held the four jobs of ``make -j 4``, so the 1.5 top was built only at 11:40 and the 1.7 top at 13:25. With twelve configurations the run needs about four and a half hours at this rate.

The run of ``dione_rop-eco3`` judged frozen (ports, pins, pin order, outline, placement and clock tree against the 1.4 top, with one change of placement and three of the clock tree as excepted), goals (cells added 11, removed 1, nets routed again 26, and the limits' goals), levels on the slice run of 1.4 in the same build, record (21 figures within 2% of ``runs/signoff.csv``) and DRC on the default sample (497 of the die's 2,484 windows). Its mutants left only the two survivors of 1.1 that cannot be reached.

CI (``.ci/run``, clean clone, empty home) passed 28 of 28 steps at 40f9eeb and at 9f0096a.

Not run
~~~~~~~

- The verdicts of ``dione_rop-g11``, ``dione_rop-r13`` and ``dione_rop-g11-eco3`` and of the project's own checks in this run. The clone's 1.7 top equals the working build's byte for byte (DEF), on which the partial runs of ``runs/eco3.rst`` passed (function at 909 ps, timing, frozen, equivalence, crossings, power and goals) and the own checks found the two misses of 1.5. No whole run of ``dione_rop-g11-eco3`` has ended.
- The release bars (``signoff run --release``) were not run on ``dione_rop-eco3`` or ``dione_rop-g11-eco3``.
- ``make handoff`` was not run in the release clone; ``make eco3-handoff`` and ``make g11-eco3-handoff`` ran in the working build (``runs/eco3.rst``).


Release 1.6: the run of 30b509e
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 is withdrawn (``runs/eco3.rst``), so ``make signoff`` no longer builds or judges it. It now gives make a job for every judgement, so that a judgement that waits for one of the three slots no longer holds up the build chain, gives the project's own checks of each release a verdict of its own, and judges the slice and top of the current release, ``rop_slice-r14`` and ``dione_rop-eco3``, with the release bars. It ran from a fresh clone of 30b509e, with an empty build folder and an empty home, from 14:23:35 to 18:05:52 UTC (3 h 42 min 17 s; builds and judgements 13,337 s), three judgements at a time at four threads each, and printed:

.. code-block:: text

   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_slice-r14: 30 passed; not applicable: antenna, rebuilt, levels, faults          (release bars)
   SIGNOFF PASS rop_slice-g11: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dione_rop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dione_rop-r14: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dione_rop-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rop_slice-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dione_rop-g11: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dione_rop-eco3: 31 passed; not applicable: antenna, rebuilt, faults         (release bars)
   SIGNOFF PASS dione_rop-eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dione_rop-r13: 31 passed; not applicable: antenna, rebuilt, faults
   checks PASS, eco-checks PASS, eco2-checks PASS, r13-checks PASS, r14-checks PASS, eco3-checks PASS
   g11-checks FAIL
   signoff: passed rop_slice dione_rop dione_rop-eco1 rop_slice-eco2 dione_rop-eco2 dione_rop-r13 rop_slice-r14 dione_rop-r14 rop_slice-g11 dione_rop-g11 dione_rop-eco3 checks eco-checks eco2-checks r13-checks r14-checks eco3-checks, not signed off g11-checks (FAIL)

The reports of ``rop_slice-r14`` and ``dione_rop-eco3`` hold ``"release": true``. ``g11-checks`` failed on the two listed misses of 1.5 and nothing else: flat setup at SS in the functional mode -16.3 ps with 13 ends, and flat skew at SS 96.3 ps against the grade's 90 (rows ``g11-checks:flat-setup`` and ``g11-checks:flat-skew`` of ``signoff/pending``); its scan shift, reset, floorplan, spare, bump and hold-buffer checks passed. The own checks of 1.6 (``eco3-checks``) passed: flat setup +36.4 ps at SS and hold +7.3 ps at FF, skew 86.8 ps at SS and 77.7 ps at FF, insertion at most 526.6 ps, scan shift through every chain, the four-state reset run, the floorplan figures, the spare and bump checks and 739 hold buffers of at most 1,500.

The run of ``dione_rop-eco3`` gave setup +36.8 ps, hold +5.6 ps, 5,608.8 um2 of cells, 205.89 mW and 554,130 um of wire, those of ``runs/signoff.csv``; frozen passed with the one change of placement and three of the clock tree that its table excepts, record 21 of 21, DRC on 497 of the die's 2,484 windows with no judged marker, and the mutants left the two survivors of 1.1 that cannot be reached. The builds ran one after another from 14:24 to 15:00 and the own checks from 15:00 to 15:23, beside the judgements; the last judgement (``dione_rop-r13``) waited for its slice's judgement and then for a slot until 17:04 and ended at 18:05. The top judgements took 62 to 76 minutes each, the DRC sample and the mutants taking most of each (DRC 3,844 s and mutants 2,692 s in ``dione_rop-eco3``). ``make signoff`` exits with an error, because the verdict of ``g11-checks`` is FAIL. The DEF files of ``rop_slice``, ``rop_slice-eco2``, ``rop_slice-r14``, ``rop_slice-g11``, ``dione_rop-r14``, ``dione_rop-g11`` and ``dione_rop-eco3`` and the slice's floorplan DEF equal those of the working build byte for byte; the working build holds no tops of 1.0 to 1.3 to compare.

In the same clone ``make handoff`` then wrote the views of 1.0 to 1.6 in 609 s: 40 SDC readbacks (``rop_slice``: 1 clock, 68 inputs, 80 outputs; ``dione_rop``: 2 clocks, 231 inputs, 267 outputs), every scan description passed against its scan shift simulation (``dione_rop``, 6 chains, 36,093 flip-flops on 1.6 and 36,092 on 1.2 to 1.5), and the spare lists of 1.2 to 1.5 hold 182 and 504 spares. The views are not committed.

CI (``.ci/run``, clean clone, empty home) passed 27 of 27 steps at 22c6293 in 1,097 s and at 8acbd65 in 629 s.
