Design review
=============

The plan was reviewed against the requirements before the RTL was written, by
working concrete cases through it: ordinary operation, limits and mode changes,
and the budgets. A second reading of the plan added cases 11 to 14. Each finding
below held for the plan as first written. The fixes are in *Tyrone-TXM
specification* and *Tyrone-TXM interface*, and the last column names the test
or run that covers each.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The divider phased at the release of the core reset re-phases against
       the chip's AXI4-Lite master after a core reset alone when the reset
       pipeline is odd, and in a four-state run ``reg_clk`` never toggles.
     - high
     - ``reg_phase`` input from the chip's divider, sampled every core cycle.
       The divider needs no reset.
     - bench: core reset alone with an access in the first cycle after it; the
       four-state simulation
   * - 2
     - A divider balanced with the core flops, then the scan mux and a tree,
       puts the register flops 700 to 800 ps from the pin and about 250 ps
       after the core flops on synchronous paths.
     - high
     - Divider and scan mux on an early tap of the core tree. The register tree
       lands at the core flops' arrival.
     - ``scripts/clock_tree_report.tcl`` on the routed top (Top 04): register
       clock flops 486 to 531 ps at SS against core registers 460 to 587 ps,
       within the 700 ps limit; the whole spread of 127 ps is still over the
       100 ps limit (listed in ``signoff/pending``)
   * - 3
     - A core reset alone resets the tiles' coefficients while the register
       file still reads back the programmed set. A write accepted during a core
       reset is lost in all tiles.
     - high
     - Register file and the tiles' shadow and active sets are configuration,
       reset by ``reg_rst_n`` (tile ``cfg_rst_n``). No AXI4-Lite request is
       accepted while either reset is active.
     - bench: each reset alone in mid-traffic, readback and samples after it,
       and a write in the first cycle after each reset
   * - 4
     - Two encoder gaps per superframe deliver 254 beats per 256 cycles and
       underrun about one superframe in five. Counting the input register late
       shrinks the write window to 256 cycles.
     - medium
     - Tolerance stated per run of write windows: at most n + 1 idle cycles
       in n consecutive windows, n where the run begins with the first window
       after the line starts. ``s_axis_tready`` counts the beat in the input
       register and rises after the last read of the released bank.
     - bench: gaps at the tolerance and one beyond it
   * - 5
     - One copy edge for coefficients and shift gives one cycle with the old
       coefficients and the new shift. An apply from shift 9 to 10 halves the
       samples of cycle 255.
     - medium
     - Coefficients switch when the swap flag enters the window register and
       the shift one edge later. ``3 c`` is formed on the shadow side.
     - bench: apply of the shift alone, and of doubled coefficients with the
       shift plus one, checked around the boundary
   * - 6
     - Registers behind a clock gate whose enable is the write strobe see no
       edge during a reset without a write, so ENABLE, seeds and tables keep
       old or unknown values.
     - medium
     - Every clock gate's enable includes its registers' reset.
     - four-state simulation after each reset; lost-reset mutants
   * - 7
     - A tree inside the 100 ps window can clock the stream registers 69 ps
       before the output registers, over the sign-off's 50 ps port window.
     - medium
     - 25 ps target for the stream, ``s_axis_tready``, output and
       ``dac_valid`` registers, from one balanced branch.
     - sign-off clocks check on the routed top (Top 04): port registers pass
       the 50 ps window; the project's clock report puts the stream registers
       27 ps before the output registers at SS, over the 25 ps target
   * - 8
     - The north-going wrap was budgeted at 480 um, but tile 0's south pins
       and tile 7's north pins are about 540 um apart and the registers 600 to
       650 um. Tile budgets split from 480 um leave the top 30 to 40 ps short.
     - medium
     - Wrap budgeted at 650 um with the registers next to their pins and
       repeater sites in every channel. The south-going wrap passes one
       register at mid-column.
     - flat timing of both wraps and the quadrant loop at placement: north
       wraps +210 ps, south hops over +530 ps (run Top 02)
   * - 9
     - In the first valid cycle tile 0 takes tile 7's symbols of a cycle that
       was never framed, and in the last valid cycle tile 7 takes tile 0's
       next cycle.
     - low
     - The framer sends zero symbols while the line is not running, in the
       model as in the RTL.
     - bench: first and last valid cycles after enable, disable and underrun
   * - 10
     - The tile's own IR run feeds its M5 straps along their length, but the
       top feeds the tile only at its M8 landings, so the drop between
       landings is counted nowhere.
     - low
     - Fixed landing pitch of the top's M8 on each tile, and the tile's IR run
       fed only at those points.
     - tile sign-off IR run with the 180 landing points per net as sources:
       0.35% against the tile's 1% (run Tile 04)
   * - 11
     - With set A and shift 6 active and set B and shift 8 applied, a core
       reset on the edge at which the swap flag enters the partial-sum stage
       clears the flag's next register. The tiles run with B and shift 6, four
       times too large, until another apply. An earlier reset loses the apply.
     - high
     - The swap flag is held from its issue to the tiles' rounding stage in
       registers that only the configuration reset clears, so an issued apply
       always completes.
     - bench: core reset while an apply is in flight; tile bench: ``rst_n``
       alone leaves the coefficient sets and swap flags alone
   * - 12
     - One valid flag per cycle cannot carry an idle superframe's pilots
       together with zero data symbols: with valid low the pilots vanish, with
       valid high data 0000 becomes a rotated 16QAM point.
     - medium
     - A zero flag per lane (``sym_zero``) forces I = Q = 0 and d = 0. The
       framer sets it on the data lanes of an idle superframe and on every lane
       while the line is stopped.
     - bench: underrun run, compared with the model in every slot
   * - 13
     - The plan does not say whether beats accepted before ENABLE is cleared
       survive a disable. One reading restarts with them, the other drops them,
       and the encoder, the model and the buffer control must agree.
     - medium
     - Disabling keeps both banks, their fill and order. The partial bank is
       completed after re-enabling and the line restarts at the first edge
       with a full bank. A register reset alone behaves the same.
     - bench: disable in mid-superframe, then enable
   * - 14
     - The divider register samples ``reg_phase`` directly, so it is a port
       register, yet it must sit on an early tap, well outside the 50 ps port
       window. ``reg_phase`` also had no input delay.
     - medium
     - ``reg_phase`` goes into a port register balanced with the others, whose
       inverse enables the divider's early clock gate and keeps the phase.
       ``reg_phase`` has a 500 ps input budget.
     - sign-off clocks check at the port registers on the routed top (Top
       04): passes; bench register accesses through every run
   * - 15
     - The first row of the core sits on the die's south edge. Its VSS rail
       lies half outside the die and pdngen gives it no via, so the 1,002
       cells of that row are cut off (grid, IR drop and LVS of Top 04).
     - high
     - The core starts one row above the die edge. The floorplan check faults
       any rail piece that reaches no via of its net, and faults the Top 04
       database on VSS at y = 0 on M1 and M2.
     - floorplan check at placement; sign-off grid, IR drop and LVS (Top 05)
   * - 16
     - The top's tree is balanced on placement estimates. Routed, the output
       strip is clocked 30 ps later and the logic strip 10 to 20 ps earlier than
       estimated, while global route reads the strip 5 ps early. Tile samples
       into the output strip then miss hold by 50 ps at FF.
     - high
     - The ECO stage reads the group means from the extraction and takes out
       or adds delay buffers at the subtree end of each chain, before it
       repairs slew and hold. Registers and tree buffers are locked while hold
       repair legalizes, so that no register leaves its leaf.
     - ``scripts/clock_tree_report.tcl`` and sign-off clocks and slack on the
       routed top (Top 05)
   * - 17
     - An X tile's samples cross the Y column on M6 and M7 with about 41 fF
       and no room for a repeater, but the tile's drivers were sized for 5 fF.
       255 pins broke the 320 ps slew limit at SS.
     - medium
     - The tile's output loads are set by side from the routed top's worst
       nets (samples 45 fF, ``qsum_out`` 30 fF, neighbours 20 fF). The
       quadrant loop's tile end then needs a register in SLVT to meet its 850 ps
       budget.
     - tile sign-off electrical and slack; top sign-off electrical (Top 05)
   * - 18
     - The scan stitch rewired the tiles' ``scan_in`` pins, which were tied
       low in the RTL, so equivalence and the RTL comparison cannot match the
       macros' inputs.
     - medium
     - The RTL links each row's chain through X tile ``j`` and Y tile ``j``,
       and the stitch adds only the top's own flops between Y tile ``j`` and
       ``scan_out[j]``. A reading of the change against the requirements and
       the plan found it consistent, on condition that the shift is simulated
       again on the final netlist and that ``scan_out`` is not compared; the
       route from the Y column back to the logic strip costs about 400 um a
       chain.
     - sign-off equiv and rtl; chain trace and shift of all eight chains
       (Top 05)
   * - 19
     - The tile's timing view holds one clock-to-output arc, its late path at
       nominal delay, so the top reads hold on tile outputs 6 ps (FF) to 12 ps
       (SS) better than flat timing. The flat run itself left the nets across
       tile edges without parasitics, which made its hold 23 to 42 ps too
       pessimistic and its quadrant loop too optimistic (Y7 read +36.2 ps,
       really -20.7 ps at SS).
     - high
     - The top's constraints derate the tile's arcs by 9% early. Flat timing
       stitches the nets across tile edges into one extraction and fails on
       any driver left unannotated. Y tile 7 takes a second delay buffer of
       useful skew. The sample outputs leave the tile at least 45 ps after
       its mean clock.
     - flat timing on the final databases (Top 05); the derate is gone
       since the views carry an early arc (row 35)
   * - 20
     - The ECO's group balance adds delay buffers in front of the core groups
       (three in front of the west group in Top 05) but not in front of the
       register clock's tap, which lies on the west group's chain. The
       register clock's flops then clock 46 ps (SS) earlier against the
       logic strip than the tree stage left them: hold -19.0 ps at FF func
       from ``enable_reg``. In shift mode the clock mux passes clk without
       the divider's clock-to-output and inverter, 60 ps at FF, so the same
       flops clocked earlier still: hold -44.3 ps at FF shift before the ECO
       and -70.0 ps after it. The ECO's hold repair leaves the register
       clock's paths out, since with two corners loaded its latency mixes
       them.
     - high
     - The ECO adds as many delay buffers in front of the divider and the
       mux's clk input as the west group gained, then as many in front of the
       mux's clk input alone as bring it level with the divided clock at the
       mux at FF.
     - stage hold reports of both modes at FF (Top 06a: -2.7 ps from -19.0 and -70.0 ps); in Top 07 the tap lay on the X tiles' trunk and the edit became a measured one (row 28); sign-off hold at FF met in both modes (Top 07); Top 08: sign-off hold met at SS (+0.3 ps, a crossing) and FF (+1.6 ps); closed
   * - 21
     - The ECO's own route changes the coupling of nets that it does not
       touch: a sample net whose neighbours gained delay cells lost 12 fF
       (31.1 to 19.4 fF) and its path 13 ps of hold, so that tile samples into
       the output strip missed hold by 11.3 ps at FF after an ECO whose
       repair had ended at +5.0 ps. The delay cells, legalized away from
       their pins after the slew repair, left 787 pins over the slew limit.
     - high
     - The ECO runs in two rounds. The second reads the first one's
       extraction, repairs slew and hold again, and routes what it changed
       and the nets of any routing marker that the first left.
     - Top 06: the second round cut slew and load violators from 776 to 209
       but lost hold again (-11.8 ps at FF) and left 357 routing markers in
       the column channel. Top 07: the first round repairs to 12 ps and the
       second only what misses (12 delay cells, 0 markers); hold at FF met in
       both modes at sign-off; closed at FF
   * - 22
     - Seven reset copies in the channels hang at the far ends of two long
       leaf wires: 100.5 ps of clock slew at TT (limit 60 ps), and the latest
       of them set the clock insertion at 601.8 ps (limit 600 ps).
     - medium
     - The ECO puts a buffer midway on the leaf wire in front of each cluster
       of register clock pins over 60 ps of slew at SS.
     - Top 06 placed the buffers; Top 07's sign-off clocks check passes
       (latest core register 576.2 ps at SS); closed
   * - 23
     - Flat timing reads the quadrant loop from X tile 0 to X tile 7's offset
       register at -28.2 ps at SS, with one delay buffer of useful skew in
       front of X tile 7; its inputs kept 39 ps of hold at FF and its outputs
       283 ps of setup at SS.
     - medium
     - The ECO brings X tile 7's chain of delay buffers to three.
     - Top 07: flat timing reads the loop to X7 at +66.2 ps at SS (with row
       26); closed
   * - 24
     - The ECO balances each tile group by its clock pins plus the tile's
       insertion of 210.4 ps, the tile's own report at its sign-off clock
       slew. In the top the tiles' registers average 504 to 533 ps at SS
       against 520 to 550 ps for the top's flops (clock report of release 1.0
       and Top 06a): the tile's insertion there is about 180 ps, and every
       tile is balanced about 30 ps early.
     - medium
     - The tree stage and the ECO count 181.0 ps, the tiles' registers
       against their clock pins in release 1.0 (179.7 to 181.2 ps in all
       sixteen tiles).
     - Top 07 (whole top run): the tree stage balanced the groups within
       10.4 ps at SS with 40 delay buffers (43 before) and 3,704 hold
       buffers (4,395 before); closed. After release 1.1 the figure comes
       from the tile's view at each pin's slew (row 35)
   * - 25
     - The ECO's hold repair puts a delay cell on the driver's side of a net:
       inside the tile for a tile output, legalized a tile height away, where
       the weak cell drove the whole sample wire. 404 of the 425 drivers with
       loads over the slew limit after Top 06a's first round were such cells
       (HB4xp67, up to 128 um). The ECO also freed the delay cells before
       ``repair_design``, which used them as buffers.
     - high
     - The delay cells are freed for the hold repair alone, and every new
       delay cell moves to the mean of its loads before legalization.
     - Top 07: sign-off electrical passes at SS (release 1.0: 812 pins over);
       closed
   * - 26
     - ``repair_design`` judges a net by its own wire estimate and left 26
       drivers of the routed top with loads over the slew limit at SS:
       inverters and buffers of one or two drive strengths on 95 to 160 um
       wires, and the tie cells (one tie-low cell fed 46 pins across 446 um).
     - medium
     - The ECO gives a driver whose loads exceed 300 ps at SS on the
       extraction a stronger cell of the same function and splits the tie
       cells per load.
     - Top 07: 35 of 40 drivers upsized in the first round; the Vt stage
       reads 0 slew or load violators; sign-off electrical passes; closed
   * - 27
     - The tile's timing view reads the quadrant loops into the last two
       tiles of each column 38 to 47 ps better than flat timing (release 1.0:
       X7 +5.0 ps in the view, -35.5 ps flat). The Vt stage spends setup down
       to 20 ps in the view, and in Top 06a a buffer that the ECO's
       ``repair_design`` put on the loop's long wire took X7's loop to -77.9
       ps in the view. Why the view and flat timing differ on these inputs is
       not traced.
     - high
     - The ECO's setup repair (20 ps margin) and the Vt stage time the four
       tiles' inputs with 40 ps more setup uncertainty at their clock pins
       (``flow/top/loop_gap.tcl``); sign-off and the SDC are unchanged.
     - Top 07: flat loop to X7 +66.2 ps, X6 +43.7 ps at SS; closed. The
       cause was traced after release 1.1 (row 35) and the gap removed
   * - 28
     - With both corners loaded the register clock's latency mixes them on
       the paths between it and clk only: -151.5 ps of hold at FF where a
       session of one corner reads +11.4 ps (Top 07's routed top); paths
       within the register clock read alike. The ECO had left every register
       clock path out of its repair. With the tiles' insertion corrected, the
       tree stage hung the register clock's tap on the X tiles' subtree root,
       58 um from the divider, and the ECO's edit assumed the west chain.
     - high
     - Clock edits and the crossings' hold repair run in sessions of one
       corner (``flow/top/eco_clock.tcl``, SS then FF); the register clock
       takes as many delay buffers as the west group moved beyond its tap,
       measured; the two-corner rounds repair paths within the register
       clock.
     - Top 07: crossings repaired at SS (10 delay cells) and FF (1); after
       the route, see row 30. Top 08: crossings repaired at SS (31) and FF
       (1); sign-off hold met at SS (+0.3 ps) and FF (+1.6 ps); closed
   * - 29
     - The register clock is defined at the clock mux's output, so the
       divider's inverter in front of the mux times as data, and Top 07's Vt
       stage moved it to RVT: the register clock came later at every corner,
       and setup from ``enable_reg`` to ``sym_data_y[59]_reg`` went from +6.3
       to -4.2 ps at SS.
     - high
     - The Vt stage keeps the flavor of every cell in front of a generated
       clock's source.
     - Top 07 with the Vt stage run again: setup WNS +8.1 ps at SS; closed
   * - 30
     - The divider's clock pin, 58 um from its tap on the X tiles' trunk
       (``clknet_x_tiles_``), was over 60 ps of slew, and its buffer changed
       the trunk's pins, so the ECO routed the whole trunk again, without the
       route stage's resistance-aware layers: 34 ps more on the wire to
       ``clkbuf_x_tiles_0`` at SS (92.6 to 126.7 ps). X tiles 0 to 3 and the
       register clock came late after the crossings had been repaired: clock
       spread 101.7 ps at SS, flat hold -9.0 ps at FF into X tile 2, hold
       from clk to the register clock missed at SS.
     - high
     - The tree stage hangs the divider and the mux's clk input on a tap
       buffer of their own between them (``clkbuf_reg_tap``), its input on
       the tree net that, tried with its wire, brings the divider nearest its
       wanted arrival; register clock edits of the ECO change only the tap
       buffer's short net. The ECO routes its long clock nets on M6 and M7
       (row 31).
     - Top 08: tap buffer on ``clknet_pad_west_11``, register clock mean
       498.7 ps against the core's 497.6 ps after the tree; no ECO edit
       touched a trunk; clock report on its final database: spread 84.2 ps
       at SS and 91.5 ps at FF (Top 07: 101.7 ps at SS), flat hold at FF
       +2.0 ps (Top 07: -9.0 ps); closed
   * - 31
     - The ECO's incremental global route has no resistance-aware layer
       assignment, and the clock layer range leaves out nets that drive
       registers: nets that the ECO routed again left the upper layers where
       the route stage had put them. In Top 07, ``clknet_x_tiles_`` went from
       305 um on M7 to 301 um on M5, the channel leaf net
       ``clknet_channel_111`` (reset copies) from 147 um on M7 to 96 um on
       M3, and the 104 signal nets over 60 um that the first round routed
       again from 2,154 to 2,415 um on M2 and M3 (``net6740``: 0.8 to 188
       um); its second round read X tile 7's loop at -51.1 ps.
     - high
     - The ECO routes the listed clock nets that span more than 20 um first,
       on their own, with every layer range at M6 and M7, and routes again
       on M4 to M7 the signal nets over 60 um that a round routes.
     - Top 07's ``6_eco_b`` routed in a test session: all ten such clock nets
       on M6 and M7. Top 08: 11 clock nets and 238 signal nets so routed in
       the first round; the second round read X tile 7's loop at +107.4 ps
       in the view (Top 07: -51.1); flat loop to X7 +110.1 ps at SS; closed
   * - 32
     - The port registers lie in two strips whose clocks differ in make-up:
       the output strip's crosses the column channel on long wires, the logic
       strip's passes more delay buffers, and wires gain less than cells from
       SS to FF. On Top 08's routed top the strips' port registers lay 6.5 ps
       apart at SS and 23.7 ps at FF (FF clock report: 128 port registers
       beyond 25 ps of their mean). The register clock, balanced to the core
       mean on placement estimates, came 26.7 ps ahead of it after the
       route, and the ECO added only what the west group moved (spread with
       the register clock 105.0 ps at FF).
     - medium
     - A session at FF (``flow/top/eco_strips.tcl``) reads both strips' port
       registers; the SS balance takes the strip moves, within one delay
       buffer of the target, that bring them nearest at the worse corner; a
       port register still over 20 ps from the port mean moves to a nearer
       leaf of its group; the register clock takes the delay buffers that
       bring its own mean to the balance target. After the ECO's rounds, a
       leaf with a port register over 22 ps from the port mean gives its
       driver the flavor of the same footprint that brings its port
       registers nearest the mean (``flow/top/eco_ports.tcl``): in Top 08 the
       north end of the logic strip (leaf ``clknet_west_111111``, mean 538.3
       ps) had no other leaf driver within 68 um of its latest register.
     - Top 08: strips -9.1 ps apart at SS and 13.8 ps at FF as chosen, 23
       port registers moved, 2 delay buffers on the register clock; clock
       report at FF passes (spread 91.5 ps, port registers 30.5 ps); at SS two
       stream input registers stay 25.5 ps from the port mean (aim 25 ps).
       Top 09: that leaf's driver in SLVT, farthest port register 21.5 ps
       from the mean at SS and at FF; clock report passes at both; closed
   * - 33
     - The ECO's rounds repair hold on the extraction of the round before,
       and their own route takes some back: Top 08's second round read
       ``dac_data[909]_reg`` at +0.9 ps after its repair and -6.1 ps at FF on
       its own extraction. The third round's repair tried a resize on that
       register's input net, undid it and read the path on the net's
       estimated parasitics (+0.03 ps), so it counted nothing changed and
       kept its input; sign-off hold failed on that one endpoint.
     - high
     - A last session at FF (``flow/top/eco_hold.tcl``) reads the last
       round's extraction and puts delay cells in front of every register
       input under zero hold, with no repair command in between, then routes
       them.
     - Top 08: one delay cell, hold at FF +1.6 ps after its route and in the
       stage reports of both modes; sign-off slack passes; closed
   * - 34
     - Flat timing reads input-port budgets against a register of the
       flattened hierarchy (a Y tile register, 563.9 ps late arrival at SS),
       the top's own timing against a top register (``south_in_x[10]_reg``,
       536.7 ps): every input of clk is 27.2 ps shorter flat. A path into a
       tile's input also reads worse flat than through the tile's view, as
       the quadrant loops do (row 27). On Top 08 the scan_in[0] path into X
       tile 0's first scan flop read +34.6 ps in the top and -29.0 ps flat at
       SS in func mode, and ``core_rst_n`` into the register file's write
       address +21.3 ps in the top, -5.9 ps flat.
     - medium
     - A session at SS after the ECO's rounds (``flow/top/eco_ports.tcl``)
       repairs setup with the inputs of clk 30 ps later and every tile's
       inputs with the loops' 40 ps (``flow/top/input_gap.tcl``); the Vt
       stage keeps both gaps while it swaps. Sign-off and the constraints
       keep their own budgets.
     - Top 09: 11 cells resized; flat func SS +8.4 ps (scan_in[0] into X
       tile 0 +10.1 ps, the register clock group +8.4 ps); closed. The
       causes were traced after release 1.1 (rows 35 and 36) and the gaps
       removed
   * - 35
     - The tile's timing view, written by ``write_timing_model``, gave each
       setup and hold check as one number at the slews of the tile's
       constraints (a BUFx4 at each input, no slew at the clock pin), each
       clock-to-output arc as the last driver's table with the tile's 5%
       derate inside (which the top's derate multiplied again), and one arc
       per output, the late path. Inside the top, inputs see up to 123 ps of
       slew and the clock pin 14 ps, and the early path leaves 16 to 25 ps
       (SS) before the late one. On Top 09's final databases the top read 98
       of 120 boundary comparisons more than 5 ps better than flat timing
       (the loop into X tile 7 +37.7 ps, symbols into the Y tiles +59.9 ps);
       the ECO and the Vt stage made up for the loops and the tiles' scan
       inputs with fixed gaps of 40 and 30 ps read on Top 08.
     - high
     - ``scripts/tile_views.tcl`` characterizes the view from the tile's own
       timing: checks over the clock pin's and the input's slew with the
       tile's derates, clock to output over the clock pin's slew and the
       load at nominal delay, the late and the early path as two arcs kept
       apart by conditions on ``scan_in``, the clock tree paths over the
       clock slew with a clamp row, and the registers' mean insertion for
       the top's tree. The top's constraints drop the 9% early derate on the
       tile; the ECO and the Vt stage lose their gaps.
     - ``make view-compare`` on Top 09's databases with the views rebuilt:
       123 of 132 comparisons within 5 ps (``runs/view-01-boundary.rst``);
       the rest is row 38; open until a whole build with the new views
   * - 36
     - Flat timing counted the port budgets from another register than
       sign-off: the constraints take the register nearest the mean clock
       arrival of those that a session sees, and a flat session sees every
       tile register (32,544 of clk's 36,921), so it chose one 27.2 ps later
       at SS than sign-off and the top's sessions, which see the tiles as
       macros.
     - medium
     - ``scripts/flat_reference.tcl`` makes flat timing rank the top's own
       registers by the same rule (tiles and SRAMs aside).
     - Top 09, func and shift at SS and FF: flat timing and the view
       reading name the same reference register in each case; closed
   * - 37
     - Three builds of one flow gave three top placements (total
       displacement 37,082.4, 37,085.1 and 37,083.3 um; release 1.1's build
       37,081.4 um). The floorplan's fences took their members in the order
       of ``lsort -unique`` on lists of object handles, whose text holds the
       object's address, which shifts with the length of every path and
       variable that a session reads; detailed placement legalizes a fence's
       cells in that order.
     - medium
     - ``sorted_by_name`` (``flow/common.tcl``) orders such lists by name,
       in ``registers_driving``, the floorplan's fences and the Vt swap's
       net list.
     - Two folders of this machine, one with a much longer path: the same
       DEF at every stage from the floorplan through ``4_cts``
       (``runs/view-01-boundary.rst``). Two builds of ce38248 in two folders
       (release 1.2, ``scripts/repeat_compare.sh``): every database of both
       levels byte for byte, the detailed route, the ECO and the Vt stage
       included, and every view; closed
   * - 38
     - Outputs of a tile that drive a long top wire (the quadrant sums, the
       south-going wrap) read 5.1 to 7.9 ps apart through the characterized
       view and flat: flat, the wire's far capacitance charges through the
       tile's own wire between its last driver and the pin as well (0.11
       kOhm more on ``qsum_out[0]``); through the view that resistance sits
       inside the arc, which the top reads at the near end's effective
       capacitance (5.4 of 35.5 fF).
     - medium
     - The tile flow places each output's driver at its pin before every
       legalization that follows a repair (``flow/tile/ports.tcl``).
     - ``make view-compare`` on release 1.1's databases with the tile of
       build N1: the wraps into the register within 0.3 to 1.0 ps (rows 40
       and 41 held the rest); closed on those databases, open until a whole
       build (``runs/view-02-views.rst``)
   * - 39
     - The hand-off Liberty of the top, written by ``write_timing_model``,
       carries no arc at all on the ports of the register clock (the
       AXI4-Lite port and ``reg_rst_n``, 109 pins), so a chip that times the
       block by it leaves them untimed; and each output has one
       clock-to-output arc, its late path, so the chip's hold check at the
       DAC interface and the stream is optimistic by the early path's
       difference (read on Top 09's hand-off views).
     - high
     - ``scripts/handoff_views.tcl`` characterizes the top from its own
       timing, a late and an early view a corner; the register clock's ports
       are timed against ``reg_clk`` and written on ``clk``, with the chip's
       multicycles in ``txm_chip.sdc``.
     - ``make handoff-compare`` on release 1.1's databases: 144 of 144
       comparisons within 5 ps at SS and FF (largest 2.9 ps); release 1.1's
       views fail 140 (``runs/view-02-views.rst``); closed on those
       databases, open until a release carries the views
   * - 40
     - The tile's views were read with the output load as the inner loop,
       and OpenSTA kept a port net's timing from the first load: the views'
       output transitions at large loads were up to 81.6 ps low and their
       delays up to 9.5 ps low. On the north wrap the top then gave the
       view's driver 2.74 fF of effective capacitance of 33.5 fF (flat 5.97
       fF) and read the wire to the first top buffer 18.9 ps slower than
       flat (found by the hand-off views' read-back, which met it first).
     - medium
     - Each load reads the extraction again before its points are taken,
       in the tile's and the hand-off views.
     - ``make view-compare`` as row 38: north wrap X from -16.2 ps to +2.1
       ps; closed
   * - 41
     - ``last_tile`` is tied to a constant in each tile copy and selects
       whether ``north_in`` loads the filter window directly (tile 7) or
       through the exchange register. The view, read with it free, gave
       every copy tile 7's setup at ``north_in`` (``window[64]``), 10.6 ps
       worse than flat timing reads tiles 0 to 6.
     - low (pessimistic)
     - The checks are read with ``last_tile`` at 0, at 1 and free; inputs
       whose checks differ get a pair of arcs conditioned on ``last_tile``,
       and OpenSTA drops the one that the top's constant makes false.
     - ``make view-compare`` as row 38: 132 of 132 within 5 ps, largest 2.6
       ps; closed on release 1.1's databases
   * - 42
     - The top's global route estimate reads long M3 wires far faster than
       their extraction after the detailed route, and the route stage left
       two nets of the X quadrant loop on 140 and 134 um of M3: the loop
       into X tile 7 read +20.2 ps at the global route and -104.2 ps after
       the detailed route (build N1). The ECO's rounds then read the loop met
       on their estimates (+64.1, +7.8, +5.4 ps) and missed after their
       routes (-9.3, -47.7, -1.0 ps), since the stage still ran on M3.
     - high
     - The route stage routes every signal net over 60 um that drives a
       path with less than 150 ps of slack again on M4 to M7 before the
       detailed route (``flow/top/route.tcl``); the ECO routes its long nets
       on M4 to M7 again after a retried route as well.
     - the route of 61a831b on N1's tree: X7 +54.5 ps, X6 +125.0 ps after
       the detailed route (``runs/view-02-views.rst``). Release 1.2's build:
       X7 +20.7 ps on the global route's estimate, +166.6 ps once 43 long
       nets were routed again on M4 to M7, +117.2 ps after the detailed
       route; ECO round 1 read +145.7 ps after its repairs and +146.8 ps on
       its own extraction after its route (the four loops within 7.1 ps);
       closed
   * - 43
     - ``make signoff`` built the tile's database and its views with one
       ``make -j3 tile-vt top-views``. The views' rule names the tile's
       database by its absolute path and makes it by a make of its own, so
       two makes ran the tile's synthesis into the same files at once: the
       first start of release 1.2 stopped after 37 s on a Liberty file that
       the other had renamed.
     - medium
     - The tile step runs ``make tile-vt`` and then ``make -j3 top-views``
       (``scripts/signoff.sh``, ce38248).
     - release 1.2: the tile step passed in both builds; closed
   * - 44
     - An ECO stage that finds nothing to change (rounds 2 and 3, the port
       session, the last hold session) copies its input to its output, and
       Tcl's ``file copy`` keeps the input's date. Make then reads the
       output as older than the stage's other inputs (the input's
       extraction, written after the database) and runs the stage again in
       every later make, at that make's thread count: release 1.2's
       hand-off step ran rounds 2 and 3 and the last hold session again at
       2 threads. Each kept its input again, so no database changed; a stage
       that found something at another thread count would have changed the
       database under the checks.
     - medium
     - The copies are dated when they are made (``flow/top/eco.tcl``,
       ``eco_hold.tcl``, ``eco_ports.tcl``, 698af3e).
     - read in release 1.2's step logs (``build/signoff-logs/handoff.log``);
       release 1.3's build: its hand-off step ran no stage of the top again
   * - 45
     - The top's own sessions (ECO, Vt stage, reports) read the worst setup
       at SS on release 1.2's ``7_vt`` at +27.4 ps, where sign-off and flat
       timing read +9.8 ps: ``core_rst_n`` into
       ``u_regfile.write_address[7]_reg``. The SDC picks the port budgets'
       reference register (nearest the mean clock arrival) when it is read,
       and those sessions read it before the extraction: without the
       wires they took ``south_in_x[10]_reg`` (547.3 ps late at SS with the
       extraction), sign-off ``dac_data[2449]_reg`` (564.9 ps), so every
       clk input read 17.6 ps better in the flow than at sign-off.
     - medium
     - The top's sessions that read an extraction read it before the SDC
       (``flow/top/eco*.tcl``, ``vt.tcl``, ``hold_report.tcl``,
       ``scripts/loop_report.tcl``; 78cfd16). The
       hand-off views already did.
     - ``scripts/loop_report.tcl`` on release 1.2's ``7_vt`` with the fix:
       setup +9.8 ps, the inputs' worst +18.1 ps (sign-off's figures).
       Release 1.3's build: the Vt stage and sign-off both read +25.0 ps
   * - 46
     - The first plan's tile (83.52 x 69.12 um, about 1.2 to 1) stacks eight
       high with 5.76 um channels to a top of 242.88 x 600.96 um, 2.47 times
       as tall as wide, against about twice in the requirements (release
       1.2). The floorplan check let 1.75 to 2.75 pass.
     - high
     - The tile is 110 row pairs tall (95.04 x 60.48 um) and stacks at a
       pitch of twelve landing pitches with 8.64 um channels: 265.92 x
       552.00 um, 2.08 to 1. The floorplan check holds the outline to 1.9
       to 2.1; on release 1.2's placed top it fails.
     - ``scripts/check_floorplan_top.tcl`` on Top 10's placement and on
       release 1.3's (2.08); the die area goals of both levels at release
       1.3's sign-off
   * - 47
     - In the wider tile the exchange registers along the north and south
       edges hang on long leaf wires, which clock them early against the
       tile's mean at SS and late at FF. With a hold budget of 0 ps on the
       neighbour inputs, 65 register inputs came under 6 ps of hold at FF
       after the first route, ``previous[0]`` at -8.0 ps with only 18.1 ps of
       setup at SS, and shift mode at -2.3 ps stopped the Vt stage (Tile 08,
       first run).
     - high
     - The neighbour link's hold budget is split at 20 ps: outputs change no
       earlier than 20 ps after the mean (they change at least 64 ps after
       it), inputs take that as their arrival. The tile's ECO reads hold at
       FF on the extraction in a session of the fast corner for each mode
       and mends what is under 6 ps where setup allows.
     - Tile 08, second run; the tile's sign-off; flat timing of the
       neighbour links at the top
   * - 48
     - The tile's own timing sessions with both corners loaded count the
       port budgets from another register than sign-off's sessions of one
       corner: on the first route of the 95 um tile the neighbour inputs
       read +1.2 ps of hold at FF with both corners and -9.2 ps with the
       fast corner alone.
     - medium
     - The ECO's hold step reads each mode in a session of the fast corner
       alone.
     - the tile's sign-off (Tile 08)
   * - 49
     - The X tiles' samples cross a wider Y column: 100.9 um from an X
       tile's east edge to the output strip, against 89.4 um. At release
       1.2's 0.236 fF per um the worst net comes to about 43.7 fF against
       the 45 fF that the tile's drivers are sized for.
     - medium
     - None needed on the estimate; the extraction is read.
     - the extraction of Top 10 after ECO round 2: worst X sample net
       44.8 fF (median 25.4 fF); flat timing of release 1.3: samples into
       the output strip setup +491.8 ps (X) at SS, hold +10.8 ps (X) and
       +11.0 ps (Y) at FF
   * - 50
     - The clock trunk's repeater was placed at a fixed 144.5 um, the
       column channel's centre in the first outline; in the new one that is
       inside the X column.
     - medium
     - The repeater takes the centre between the two columns' tiles
       (``flow/top/cts.tcl``).
     - Top 10's tree stage and the clock report; release 1.3's clock
       report
   * - 51
     - Each row's 385 east pins have 59.48 um of edge instead of 68.12 um;
       at two M6 tracks a pin they need 49.3 um.
     - low
     - None needed.
     - Top 10's pin placement and routing; release 1.3's DRC and routing
       checks
   * - 52
     - The die area goals leave little room: the tile is 5,748 um2 against
       5,800 (rounding its width up to the 0.96 um grid would give 5,806),
       the top 146,788 um2 against 148,000.
     - low
     - The tile's width is rounded down to the grid, so its core stays at
       58% or a little more (58.3%).
     - the die area goals at sign-off of both levels
   * - 53
     - Each ECO round that edits anything runs a detailed route over the
       whole top. In release 1.2 rounds 2 and 3 found nothing and kept their
       input, so the cost did not show; at the new outline round 1's route
       left -2.8 ps of hold at an SRAM input and round 2's -0.9 ps, and
       round 2 took 57 minutes for one delay cell. A whole build then takes
       an hour and a half more (3 h 39 min to ``7_vt``), which puts a clean
       ``make signoff`` near the end
       of a working session.
     - medium
     - The later rounds mend first by flavor swaps of the same footprint,
       pin shapes and metal, which need no new wire: a hold miss moves the
       cells of its worst hold path to a slower flavor while each keeps
       10 ps of setup and its loads the slew limit, and a driver of loads
       over the slew limit moves to a faster one. A round that is left
       with no miss, violator or marker writes its database with no route
       (``flow/top/eco.tcl``). A round that still inserts or resizes a
       cell routes the whole top as before. The guides are not the cause
       (Top 11): with only 21 nets keeping theirs, the router still swept
       the whole die in its first two iterations (16 and 18 minutes, against
       24 and 21 with every net's) and left 90 markers it could not mend;
       a shorter route would need the router to see only the region of the
       change, which was not tried.
     - Top 10's second round run again on its first round's database with
       the new script: the SRAM input went from -2.8 to +2.7 ps by two swaps
       (worst hold +0.5, setup +27.7 ps), written with no route in 105 s
       against 3,401 s; the third round then kept its input (94 s). The
       release 1.3 build: rounds 2 and 3 in 70 and 80 s, the top flow 2 h 3
       min (release 1.2: 2 h 10 min)
   * - 54
     - The route stage moves to M4 to M7 only the long nets of paths under
       150 ps of slack at global route. The Y quadrant loop read +163.5 ps
       into Y tile 7 there, so its three long nets stayed with the router's
       choice, which in release 1.3 was M3 (``qsum_y[0]`` 129.2 um,
       ``net3703`` 89.7 um and ``net3702`` 94.3 um, where release 1.2's
       ``qsum_y[0]`` ran 140.7 um on M5). On M3 the extraction reads those
       nets 43.8, 6.7 and 15.0 ps slower than the estimate after the tree,
       the first one's buffer input at 264 ps of slew; the capture clock of
       Y tile 7 comes 11 ps earlier against the launch than estimated. The
       loop fell from +162.3 ps (after the tree) to +82.3 ps (after the
       detailed route), and flat timing reads +79.5 ps.
     - low
     - None in the flow. The threshold is set so that a path above it can
       lose what the estimate misses on long M3 wires and still meet: build
       N1's X loop lost 124 ps on two such nets, this Y loop 80 ps on three.
       The margin of a path above the threshold depends on the router's
       layer choice, and is read at every stage.
     - Top 11 (release 1.3's route stage log, and the worst path into Y
       tile 7 at ``4_cts`` and ``6_final`` read side by side with the
       layers of its nets, after the release); flat timing of release 1.3
