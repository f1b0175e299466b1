Integration notes
=================

Dione-ROP is delivered as the hardened top level ``dione_rop`` with eight copies of the hardened partition ``rop_slice``. This chapter lists what the SoC around it must provide, the views that are handed over, and how far the timing models can be trusted.

Resets
------

- ``gpu_rst_n`` and ``fab_rst_n`` are released on a rising edge of their own clock by the SoC's reset controller, as AMBA requires. They are timed as inputs and are not synchronized inside the block, so they must meet the input timing of the sign-off constraints.
- Each reset is held low for at least two rising edges of its own clock.
- ``gpu_rst_n`` must also reset the AXI interconnect port that the write master drives, and the binner's tile and done handshakes. A ``gpu_clk`` reset in mid-burst then leaves both sides idle, and no response or done report of the old tiles arrives afterwards.
- ``fab_rst_n`` must reset the AHB-Lite interconnect port of the slave.
- After ``fab_rst_n`` alone, software must write the configuration again and set ``CTRL.enable`` before new tiles start. The tile in progress completes.
- Releases 1.0 to 1.5 can take descriptors after a fabric reset under the configuration from before it (findings E4 and E5, Design review). A chip with one of them must keep the binner from offering a tile after a fabric reset until software has written ``CTRL`` again. Release 1.6 stops within five ``gpu_clk`` periods of the first ``fab_clk`` edge that samples the reset and needs no such measure. The 1.1 GHz grade has no release with that repair: its release is 1.5, which lacks the repair of ECO 3 and needs the binner measure above.
- After ``gpu_rst_n`` alone, the tiles in flight are lost and must be rendered again. The registers keep their values and the block starts taking descriptors as soon as the copy has reached the ``gpu_clk`` side.
- While ``gpu_rst_n`` is low, ``STATUS``, ``TILE_COUNT`` and ``ERROR`` keep the last values copied before it, ``busy`` included. Software that must know that the ``gpu_clk`` side was reset reads ``TILE_COUNT`` back at 0 after the release (erratum E3 of release 1.0).

Software
--------

- ``PAYLOAD_BASE`` is 256-byte aligned and ``HEADER_BASE`` 64-byte aligned, so no burst crosses a 4 KB boundary. Each tile index owns 16 KB of payload space and 64 bytes of header space.
- A register write reaches the ``gpu_clk`` side within 64 ``fab_clk`` cycles. A descriptor sent before that may start its tile with the old values, so software writes the configuration, waits for ``STATUS.synced`` and the copy time, and then releases the binner.
- The block keeps the acceptance order between the two fragment ports where they write the same pixel, but the shader cores must not rely on it.
- ``ERROR`` holds the first failed write response since it was last cleared. The tile is still reported done.
- The binner must have room for eight waiting done reports, one for each tile that the block holds. The block takes no descriptor while two or more reports wait, but the tiles already in flight still finish (erratum E2 of release 1.0).

Clocks
------

- ``gpu_clk`` enters at the inside corner of the notch and ``fab_clk`` on the south edge. The two clocks are asynchronous, and every crossing goes through ``cfg_cdc``.
- In scan shift both clocks run at 100 MHz and ``scan_en`` is free. In functional mode ``scan_en`` must be tied to 0.

The ports are constrained as below. Every input is driven as by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. Each budget is the time outside the block, counted from the mean arrival of the clock at the block's own registers, so the clock tree inside the block (up to the 600 ps of the specification) is not part of it. The minimum delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``gpu_clk``
     -
     - 1.0 GHz
     - 100 MHz
   * - ``fab_clk``
     -
     - 400 MHz
     - 100 MHz
   * - fragment ports, in and out
     - ``gpu_clk``
     - 450 ps
     - 450 ps
   * - binner handshake, in and out
     - ``gpu_clk``
     - 350 ps
     - 350 ps
   * - AXI write master, in and out
     - ``gpu_clk``
     - 500 ps
     - 500 ps
   * - AHB-Lite slave, in and out
     - ``fab_clk``
     - 1.1 ns
     - 1.1 ns
   * - ``gpu_rst_n``
     - ``gpu_clk``
     - 300 ps
     - 300 ps
   * - ``fab_rst_n``
     - ``fab_clk``
     - 1.1 ns
     - 1.1 ns
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``gpu_clk``
     - 500 ps
     - 3 ns
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``fab_clk``
     - 500 ps
     - 3 ns
   * - ``scan_en``
     - ``gpu_clk``
     - held at 0
     - 3 ns

Floorplan
---------

The block is an L whose bounding box is 456.192 x 536.832 um. Its outline runs through the points below, in um from the block's origin. The notch to the north-east of the L is reserved for the tile binner, and the block places no cells, wires, pins or power there.

.. list-table::
   :header-rows: 1

   * - point
     - x
     - y
   * - south-west corner
     - 0
     - 0
   * - south-east corner
     - 456.192
     - 0
   * - east end of the horizontal leg
     - 456.192
     - 119.040
   * - inside corner
     - 102.912
     - 119.040
   * - north end of the vertical leg
     - 102.912
     - 536.832
   * - north-west corner
     - 0
     - 536.832

The fragment ports lie on the west edge on M4, AXI and AHB-Lite on the south edge on M5, the tile descriptor handshake on the notch's south-facing edge on M5, and the done handshake on the notch's west-facing edge on M4.

The block routes on M1 to M7. Every fourth track of M6 and M7 is left free of the block's metal for the GPU's own routes over the block, at 0.016 + 0.256 n um from the block's origin (M6 in y, M7 in x), over the whole L. The chip's M6 and M7 tracks must pass through these positions. In R0 the block's origin therefore lies on the chip's 0.256 um period of these tracks, and a copy mirrored about either axis needs its origin 0.032 um off that period.

M8 and M9 carry the block's power mesh. The M9 straps lie in pairs of one net, 5.376 um apart, with a pair of each net every 21.504 um. The block's static drop was analysed with 16 um bumps on these straps, each net on a square grid of 43.008 um, which gives 63 VDD and 52 VSS bumps inside the L.

.. list-table::
   :header-rows: 1

   * - net
     - bump centres (um)
   * - VDD
     - (4.568 + 43.008 i, 10.000 + 43.008 j)
   * - VSS
     - (15.320 + 43.008 i, 31.504 + 43.008 j)

The chip must feed at least these bumps. The block's own drop budget of 3%, shared out between the slice and the top as the Specification gives in its Floorplan section, does not cover the package and the chip's grid, whose drop comes on top.

Hand-off views
--------------

``make handoff`` writes the views of every release: those of 1.0 into ``build/handoff/rop_slice`` and ``build/handoff/dione_rop``, those of 1.1 into ``build/handoff-1.1`` (``make eco-handoff``), those of 1.2 into ``build/handoff-1.2`` (``make eco2-handoff``), those of 1.3 into ``build/handoff-1.3`` (``make r13-handoff``), those of 1.4 into ``build/handoff-1.4`` (``make r14-handoff``), those of 1.5, the 1.1 GHz grade, into ``build/handoff-1.5`` (``make g11-handoff``), and those of 1.6 into ``build/handoff-1.6`` (``make eco3-handoff``). ``make handoff-views`` writes one release's views, by default those of 1.0. ``HANDOFF_OUT`` names another folder, and ``HANDOFF_SLICE_RESULTS``, ``HANDOFF_SLICE_VIEWS`` and ``HANDOFF_TOP_RESULTS`` name other layouts. One release takes about 1.5 minutes from an empty folder with four threads.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner or mode
     - how it is made
   * - ``<level>.gds``
     - layout, with the kit's cells and, at the top, the slices merged in
     -
     - copied from the layout flow
   * - ``<level>.odb``, ``<level>.def``
     - routed database, in the layout tool's format and as DEF
     -
     - the database copied from the layout flow, the DEF written from it
   * - ``<level>.v``, ``<level>.pg.v``
     - netlist without and with supply connections
     -
     - the first copied from the layout flow, the second written from the database
   * - ``<level>.spef``
     - parasitics
     - all corners
     - extraction of the layout flow, which serves every corner because ASAP7 has one set of wire values
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints with the port budgets resolved
     - ``func``, ``shift``
     - written from a routed timing session at SS, then read back once in a fresh OpenSTA session
   * - ``dione_rop.<mode>.<corner>.sdc`` (from 1.4, in place of the top's two files above)
     - constraints with every budget against its clock port
     - ``func``, ``shift``, each at SS, TT and FF
     - the reference's arrivals from a flat session of the top, the file from a session with the slice's model, read back with the top's netlist and the slice's model of that corner
   * - ``<level>.scan_chains.txt``
     - scan chains as built, in shift order
     - ``shift``
     - traced on the hand-off database, then compared with the release's scan shift simulation
   * - ``<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model
     - SS, TT, FF, ``func``
     - one session a corner on the routed database and its parasitics, from constraints without driving cells
   * - ``rop_slice.lef``
     - abstract with every layer in use (M1 to M6) blocked over the whole slice
     -
     - written in the SS model session of the slice
   * - ``dione_rop.lef``
     - abstract of the L outline with its pins, its supply pins on M9 and blockages over the L alone
     -
     - written from the database, the blockages drawn again over the outline
   * - ``rop_slice.pins``
     - pin order: edge, name, layer and position of each signal pin
     -
     - written in the SS model session of the slice
   * - ``<level>.rules.txt``
     - reserved tracks, clock trunk layers, padding and outline
     -
     - the rules report run on the hand-off database

The slice's views are copies of those that the top was built on, so the top and its hand-off agree.

Constraints. The constraints of the project count each port budget from the routed tree's mean clock arrival through procs of the sign-off installation. The hand-off SDC is written out after these have run, so each budget names its reference register (``-reference_pin``) and the file sources nothing. It holds ``set_propagated_clock`` and lists the registers of the clock-crossing bounds by name. The reference registers are chosen at SS. The reference pins lie inside the level, so the file must be read with that level's netlist, not with its timing model. ``make handoff`` fails when a readback prints any warning or error, when its log lacks the last line, or when the file defines a proc. ``make handoff-cases`` reads the broken files in ``tests/cases/handoff`` (a budget that calls the sign-off helper, a port that does not exist, a proc of the file's own) and passes only if each readback fails with its expected message. From release 1.4 the top's files are ``dione_rop.<mode>.<corner>.sdc``, with budgets against the clock ports, read with the top's netlist and the slice's model of that corner (Timing models against flat timing).

Scan chains. ``<level>.scan_chains.txt`` gives each chain of the level as it is routed. It is traced on the hand-off database from each ``scan_in`` port through the SI pins, the QN outputs and any buffers and inverters on the way, to the ``scan_out`` port of the same index. The file begins with ``design: <level>``. Each chain then starts with a line such as ``chain 4: scan_in[4] to scan_out[4], 8315 flip-flops, inverting``, followed by its stages in shift order from ``scan_in``, one to a line and indented by two spaces. A flip-flop is given by its instance name as in the netlist, without DEF escapes. A slice copy is given as ``u_slice3 rop_slice chain 2, 859 flip-flops``, and its length is taken from the slice's own file. A chain is inverting when ``scan_out`` carries the complement of the bit shifted in. The file ends with ``not on a chain: <n> flip-flops`` and their names. From release 1.2 on these are the spare flip-flops (26 in the slice, 72 at the top).

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - clock
     - flip-flops
     - polarity
   * - ``rop_slice``
     - 0 to 3
     - ``gpu_clk``
     - 859 each
     - inverting
   * - ``dione_rop``
     - 0 to 3
     - ``gpu_clk``
     - 6,872 each, chain n of ``u_slice0`` to ``u_slice7`` in series
     - non-inverting
   * - ``dione_rop``
     - 4
     - ``gpu_clk``
     - 8,315
     - inverting
   * - ``dione_rop``
     - 5
     - ``fab_clk``
     - 289
     - inverting

The order within a chain changes between releases: 1.3 stitched the top's chains 4 and 5 again after the tree, and 1.4 the slice's four chains. The hand-off fails when the trace finds a break, a fork, a loop, a flip-flop or slice chain reached twice, or a chain that ends at another port. It also fails when a chain's length differs from the length that the release's scan shift simulation flushed, read from ``HANDOFF_SCAN_LOGS`` (the ``scan`` folder of that release's checks), so the release's checks must have run first. A missing log, or one without ``SCAN SHIFT PASS``, fails the hand-off. ``make scan-description-cases`` runs the broken designs and logs in ``tests/cases/scan_description`` and passes only if each fails with its expected message.

Reference register between releases. The reference is the register nearest the mean at every corner, and it can change under a change as small as the spares of release 1.2. The spare flip-flops do not enter the mean, because their clock pins are on a tie-low net and have no clock arrival, so the mean is taken over the same 8,319 ``gpu_clk`` registers in 1.1 and 1.2. The router moved four clock nets beside the spares, and sign-off's extraction changed the capacitance of 100 of the 646 clock nets by up to 0.17 fF. No register's arrival moved by more than 0.39 ps, and the mean at SS by 0.012 ps, but that was enough for another register (``u_write_packer.g_fifo[6].u_fifo.g_entry[5].data[38]`` in place of ``g_entry[6].data[7]``) to come nearest to the mean. The reference is ranked on the middle of its early and late arrival, while a setup budget counts from its late arrival and a hold budget from its early one, and the two registers' spreads differ by about 1 ps. Every ``gpu_clk`` input budget therefore moved by 1.2 ps of setup and 1.1 ps of hold (the external delay of ``axi_awready`` went from 989.2 to 990.4 ps at SS). A chip session must read the hand-off SDC of the release that it integrates, and budgets that differ by about a picosecond between releases come from this choice, not from the ports' paths. Release 1.3 is a new layout, so its reference register and arrivals are its own (``runs/r13.rst``).

Top model. The timer writes a model of the whole top, with the slices in it as their models. It leaves out path exceptions with ``-to`` or ``-through``. In this design these are only the register-to-register bounds between ``gpu_clk`` and ``fab_clk``, which no port path crosses, so the model's port arcs are complete. Its input checks and output delays hold the block's clock tree, so the chip's tree must deliver the clock to the ports, not to the registers inside.

Rules at chip level
-------------------

``make handoff-rules RULES_DB=<file> RULES_LEVEL=<level>`` runs the reserved-track, clock-trunk and padding report and the outline check on any database of either level, as ``.odb`` or as DEF, and fails on any violation. A DEF is read with the kit's LEF and Liberty files and, at the top, with the slice's abstract and SS model, because only the Liberty files mark the SRAM and slice clock pins as register clock pins. ``RULES_LEFS`` and ``RULES_LIBS`` replace these lists. The report goes to ``build/handoff/rules``. It takes about 6 s on the top's DEF.

The script counts the reserved tracks from the die origin and takes the die outline as the block's, so it must be given the block alone, for example after a chip-level ECO or fill on the block, written as DEF with the block's own origin and outline. A whole-chip database is no valid input, since the GPU's own routes then lie on the reserved tracks.

Timing models against flat timing
---------------------------------

``make handoff-compare`` times the top twice at SS and at FF in ``func``: once with each slice as its timing model, and once flat with the slice's netlist and parasitics under each instance, as the project's own flat check does. For every port of the slice it reports the worst setup and hold slack of the paths through that port over all eight copies. Both sessions read the same kit libraries as the models (the flat check of the project also reads a later SIMPLE RVT library at FF).

The figures below are the model's slack minus the flat slack, in ps, on the slice layout of dbe831f and the top layout of e4ec406. A positive figure means that the model is optimistic. The link ports are grouped, with the range over their ports.

.. list-table::
   :header-rows: 1

   * - ports
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``dn_*`` (7 inputs)
     - 0.0 to +0.5
     - -0.9 to +0.5
     - -0.4 to +0.4
     - -1.0 to +0.2
   * - ``gpu_rst_n``
     - +7.6
     - -8.4
     - +18.3
     - -14.3
   * - ``scan_in``
     - +7.6
     - -7.9
     - +18.6
     - -13.7
   * - ``up_*`` (7 outputs)
     - -2.6 to -1.7
     - +0.7 to +1.4
     - -1.2 to -0.5
     - +0.5 to +1.1
   * - ``scan_out``
     - -44.7
     - -26.9
     - -40.3
     - +0.4

``gpu_clk``, ``scan_en`` (held at 0 in ``func``) and ``up_drain_two`` (not read by the top) have no timed path. No port path passes through an SRAM, because every slice input goes straight into a flip-flop and every output comes straight from one, so none of these figures rests on the SRAM's typical-only view. The script marks any such path as an estimate.

The link ports agree within 2.6 ps. The larger differences on ``gpu_rst_n``, ``scan_in`` and ``scan_out`` do not come from the slice's model. They come from the reference register of the top's port budgets, which the constraints choose in each session from the registers that the session can see. Flat, the mean clock arrival is taken over all 35,839 ``gpu_clk`` registers, 27,520 of them inside the slices. With the slices as models only the top's own 8,319 registers are left, and their clock arrives earlier. Every ``gpu_clk`` budget of the top therefore starts earlier in the model session. Among the paths through the slice's ports, only those of ``gpu_rst_n`` and ``scan_in`` start at an input of the top, and only those of ``scan_out`` end at an output of the top, so only they show the shift in this comparison. The link ports run from register to register and have no budget. No slice register runs on ``fab_clk``, so its reference is the same in both sessions.

.. list-table::
   :header-rows: 1

   * - corner, view
     - registers counted
     - reference register
     - mean arrival (ps)
     - reference arrival, early and late (ps)
   * - SS, flat
     - 35,839
     - ``u_slice7/u_bank_merge.g_bank[3].last_data[19]``
     - 461.4
     - 428.8, 494.0
   * - SS, models
     - 8,319
     - ``u_write_packer.g_fifo[6].u_fifo.g_entry[2].data[19]``
     - 453.8
     - 420.8, 486.8
   * - FF, flat
     - 35,839
     - ``u_slice7/u_encoder.u_hold_slots.g_slot[0].g_quad[0].stored[58]``
     - 259.1
     - 239.5, 278.6
   * - FF, models
     - 8,319
     - ``u_write_packer.g_fifo[4].u_fifo.g_entry[5].data[21]``
     - 243.4
     - 226.0, 260.8

A setup path launches at the reference's late arrival and a hold path at its early one. The table below sets the shift of the reference against the difference of each check. The remainder, at most 0.8 ps, is the error of the slice's model on these ports, in line with the link ports.

.. list-table::
   :header-rows: 1

   * - port, check
     - SS, difference
     - SS, shift of the reference
     - FF, difference
     - FF, shift of the reference
   * - ``gpu_rst_n``, setup
     - +7.6
     - +7.2
     - +18.3
     - +17.8
   * - ``gpu_rst_n``, hold
     - -8.4
     - -8.0
     - -14.3
     - -13.5
   * - ``scan_in``, setup
     - +7.6
     - +7.2
     - +18.6
     - +17.8
   * - ``scan_in``, hold
     - -7.9
     - -8.0
     - -13.7
     - -13.5

On ``scan_out`` the model session is pessimistic by the same shift and by clock reconvergence credit. Flat, the reference register lies in ``u_slice7``, the slice whose chain ends at the port, so the launch clock and the reference share the top's trunk into that slice, and the timer credits 45.2 ps at SS and 25.9 ps at FF. With the models the reference lies in the write packer and shares only the clock root, for a credit of 10.1 ps and 5.0 ps. The clock-to-output arcs agree within 1.6 ps. The credit depends on where the reference happens to lie and is not an error of the model.

The other possible causes were checked on the same sessions with full path reports and found to contribute nothing beyond the remainder above:

- Slews. The model's tables span 0 to 314 ps of clock slew and 0 to 316 ps of data slew at both corners. At the slice pins the top gives at most 128 ps at SS and 79 ps at FF (``scan_in``), and at most 88 ps and 56 ps on ``gpu_rst_n``, in either view, so no arc is extrapolated. The slice's model constraints set no input transition, but the tables are indexed by the slew that the top delivers, so this does no harm.
- Reset inside the slice. ``gpu_rst_n`` reaches exactly one register (``rst_n``) through an input buffer and two hold buffers. The reset tree, about 920 gate inputs behind 42 buffers and inverters, hangs from that register's output. It is a register-to-register path of the slice and lies in neither view of the port check.
- Endpoints. Each compared path ends at the same first register in both views (``rst_n``, or the first scan cell of the chain), so no setup arc of the model stops short of the flat path.
- Clock latency. The model's arcs include the slice's own latency from its ``gpu_clk`` pin to the register (about 85 ps to ``rst_n`` at FF), and once the reference is aligned they match the flat paths within the remainder.

Margin for the views of 1.0 to 1.3. Where the top is timed with the slices as models and with the project's constraints, the setup slack of the paths from ``gpu_rst_n`` and ``scan_in[4:0]`` into the slices must be reduced by 8 ps at SS and 19 ps at FF. This applies to the top's hand-off SDC of these releases, whose reference was chosen in a session with the SS model (``u_write_packer.g_fifo[6].u_fifo.g_entry[2].data[19]`` in 1.0), and to any chip session that reads it. The same shift applies to every other ``gpu_clk`` input budget of the top in such a session, because all of them count from the same register. Hold on these ports and setup on ``scan_out`` need no margin, because the model session is pessimistic there. The flat setup slack on ``gpu_rst_n`` and ``scan_in`` is at least 87.6 ps at SS and 250.3 ps at FF in 1.0, so the margin is covered at both corners.

Port budgets of the top from release 1.4. The top's hand-off constraints give every port budget against its clock port, in one file for each mode and corner (``dione_rop.<mode>.<corner>.sdc``, with ``<corner>`` one of ``slow``, ``typ`` and ``fast``). In a flat session of the top at each corner, with the slice's netlist and parasitics under each copy, the constraints choose each clock's reference register, for ``gpu_clk`` among all 35,839 registers of the die (``flow/handoff/port_reference.tcl``). That register's arrival from the clock port is added to every budget of its clock, as the timer uses a reference pin: an input launches at the late arrival for setup and at the early one for hold, and an output is captured at the early arrival for setup and at the late one for hold (``flow/handoff/port_budgets.tcl``). The file opens with the reference registers and their arrivals.

.. list-table::
   :header-rows: 1

   * - budget
     - delay in the file
   * - input, maximum
     - budget plus the reference's late arrival
   * - input, minimum
     - budget plus the reference's early arrival
   * - output, maximum
     - budget minus the reference's early arrival
   * - output, minimum
     - budget minus the reference's late arrival

The file is written in a session with the slice's timing model, so it names only objects of the top's netlist, and it is read back with the top's netlist and the slice's model of the same corner. ``make handoff`` fails on any warning or error there, and ``make handoff-budget-cases`` runs the broken files in ``tests/cases/handoff/budgets``. ``HANDOFF_SDC_FORM = port`` selects this form, which only the 1.4 hand-off sets. The views of releases 1.0 to 1.3 keep one file for each mode, with reference pins. The slice's file keeps that form, because its reference is chosen among the slice's own registers and the file is read only with the slice's netlist.

In this form ``make r14-handoff-compare`` reads each corner's file in the model session and adds TT, while the flat session still reads the project's constraints. On the views of 1.4 the differences, model minus flat in ps, are:

.. list-table::
   :header-rows: 1

   * - ports
     - setup, SS
     - hold, SS
     - setup, TT
     - hold, TT
     - setup, FF
     - hold, FF
   * - ``gpu_rst_n``
     - -0.8
     - -0.2
     - -0.6
     - -0.3
     - 0.0
     - -0.5
   * - ``scan_in``
     - 0.0
     - +0.1
     - -0.5
     - +0.1
     - 0.0
     - -0.7
   * - ``scan_out``
     - -11.7
     - -9.3
     - -22.3
     - -20.3
     - -18.1
     - +0.2

The link ports agree within 3 ps (``build/handoff-1.4/compare/port_paths.rst``). On ``gpu_rst_n`` and ``scan_in`` the differences are the model's own. On ``scan_out`` the flat session with the constraints credits the clock path that the register at the end of the chain shares with the reference register. A budget against the port has no clock path inside the block and gets no such credit, so the port form is pessimistic on every output port by the clock path that its register shares with the reference, at least the clock root. No margin is needed at chip level for any port in this form. The project's constraints and the top's sign-off are unchanged, and a session that reads them with the slice models still chooses its reference among the top's own registers. The top's own timing model is still written from the constraints in a session with the slice models, and the effect of its reference on that model was not checked. ``shift`` was read back at every corner but not compared.

Timing model caveats
--------------------

- Each corner's model is written in a session of its own, because with several corners loaded the timer gives the fast model the slow clock-to-output, which hides hold misses at the next level.
- The models are written from constraints without ``set_driving_cell``, because the driver of the clock port would be counted into every arc.
- A model holds the delays of one routed layout. Any change of a level's layout needs its models written again.
- The models are written with the constraints' derates in force (5% on cells and nets, 10% on the SRAM). A session that derates them again counts the derate twice on their delay arcs.
- The SRAM has a typical view only, and its derate of 10% stands for its slow and fast corners. Paths inside the slice through the SRAMs, which the models do not show, rest on that estimate.
- The models cover ``func`` only. Shift timing at chip level needs the netlist, the parasitics and ``<level>.shift.sdc``.

Spare cells
-----------

Release 1.2 carries 13 groups of spare cells in each slice and 36 at the top, each of 14 cells (specification, Spare cells). ``rop_slice.spares.txt`` and ``dione_rop.spares.txt`` in ``build/handoff-1.2`` list every spare with its group, kind, cell and the lower-left corner of its place in the level's coordinates. A slice's spares appear at the top under the slice's instance, at that copy's offset.

Every spare input is on its group's tie net (``spare_gNN_one`` or ``spare_gNN_zero``), every spare output is open, and the spare flip-flops have their data, scan input, scan enable and clock on the tie-low net. The tie nets run on M2 and M3 only, within the group.

A metal-only change uses a spare in this way:

#. The spare's inputs are taken off the tie nets and connected to the signals of the fix, and its output is connected to the pin that it must drive.
#. A tie net that then connects no input is removed, and a tie cell left with no load stays in place with its output open.
#. No cell is placed, moved or removed, so the base layers, the fill and the taps stay as they are, and only metal and vias change.

What such a change must still show:

- Timing of every reconnected path at every corner, with its new wires extracted. The logic spares are LVT in the slice and SLVT at the top, at the drives of the cells on each level's critical paths, but a spare can lie up to 20 um (slice) or 30 um (top) from the logic that it joins.
- For a spare flip-flop, its clock connection and the hold and skew that follow from it. The spare flip-flops are outside the scan chains, so a flip-flop that a change puts to use is not tested by scan unless the chain is rewired as well, and the chain lengths in the scan ports' description then change.
- That the level's abstract, pin order and timing model are unchanged, or that the new ones are handed on. The spares of 1.2 left the slice's abstract and pin order byte for byte as in 1.0.

The 1.1 GHz grade
-----------------

Release 1.5 is the same block at a ``gpu_clk`` of 1.1 GHz (909 ps at SS). It lacks the repair of ECO 3, so a chip that takes it needs the binner measure of the section on resets. Its LEF, pin order, outlines and RTL are those of 1.4, so a chip takes it in place of 1.4 with the same floorplan and abstracts. The chip must change the following:

- ``gpu_clk`` runs at 909 ps with the uncertainty and derates of 1.0 GHz. ``fab_clk`` and scan shift do not change.
- The port budgets outside the block stay in picoseconds (fragment ports 450 ps, binner handshake 350 ps, AXI 500 ps, AHB-Lite 1.1 ns, ``gpu_rst_n`` 300 ps). The block's share of each cycle is 91 ps shorter, and the chip's share does not change.
- The Liberty views, netlists, parasitics and SDC files of 1.5 replace those of 1.4 or 1.6. The SDC files of the grade are written at 909 ps in the port form of 1.4 (one file for each mode and corner), and the crossing bound in them is 909 ps.
- The slice's own constraints give ``gpu_rst_n`` 709 ps outside the slice, the period less the 200 ps that the slice keeps, because the top spreads the reset to all eight slices. This matters only to a chip that places the slice on its own.
- The cycle figures of the Interface chapter do not change. In nanoseconds the fragment latency bound becomes 9.09 ns and the raw drain 1,000 ns.

Views as run
------------

``make handoff`` was run on the slice layout of dbe831f and on the top layout of e4ec406, in 82 s. Both readbacks of each level printed no warning (``rop_slice``: 1 clock, 68 inputs, 80 outputs; ``dione_rop``: 2 clocks, 231 inputs, 267 outputs), the top's models were written at all three corners, and the rules reports passed at both levels. ``make handoff-cases`` failed each broken file with its expected message, and ``make handoff-compare`` gave the table above.

Release 1.1 has its own views in ``build/handoff-1.1`` (``make eco-handoff``): the top of the ECO beside the slice of 1.0. In the clean checkout of 69f019e that ran ``make signoff``, ``make handoff eco-handoff`` wrote the views of both releases in 2 min 49 s. Every readback printed no warning, with the port counts above, the top's models of 1.1 were written at all three corners (500 pins each), and the rules reports passed. The binner of a chip with release 1.1 must also allow for the corrected statements of the Interface chapter (Binner handshake): up to eight waiting done reports, and a descriptor refused for one cycle after each configuration copy.
