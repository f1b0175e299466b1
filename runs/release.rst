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

Not run
~~~~~~~

- The sign-off DRC judged a sample of the windows of each level (36 of the slice's 80, 497 of the top's 2,484). No run has covered every window.
- The kit has no antenna rules, and the sign-off command's LVS traces metal and vias to the cells' pins without extracting devices.
- No fault is planted in a copy of the project (``[[fault]]``), so the faults check had nothing to judge.
- The 76 router markers on the notch pins stay, as ``runs/top_closure.rst`` records.
