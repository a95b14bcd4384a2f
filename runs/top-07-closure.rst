Top 07: the tile's insertion inside the top, and the ECO in sessions of one corner
================================================================================

Release 1.0 left the top's hold, slew, clock slew, the flat quadrant loop to
X tile 7 and the clock spread open, and Top 06 showed that the ECO of commit
96486e7 did not improve on its first round. Top 07 is a whole top run from
the floorplan on, 8 threads, in a build folder of its own with the tile of
record (Tile 07): the stages up to ``6_final`` with the flow of 8b8b528, the
ECO with that of 17721f5 (the earlier stages' scripts unchanged), the Vt
stage first with 17721f5 (Top 07 Vt 1) and again with db99f6b (Top 07 Vt 2,
the database of record). Checks on Vt 1: ``signoff run signoff/txm.toml
--record``, flat timing, the clock report, the scan shift of the eight
chains, the Vt mix. On Vt 2: ``signoff run --only slack``, flat timing, the
clock report, then the whole ``signoff run signoff/txm.toml --record`` with
the pending rows of 688421f.

What was read before the run
----------------------------

- Tile insertion. In release 1.0 the tiles' registers sit 179.7 to 181.2 ps
  behind their clock pins at SS in all sixteen tiles (clock report against the
  clock pin arrivals), where the tree stage and the ECO counted 210.4 ps, the
  tile's own report. Every tile was balanced about 30 ps early. Tile samples
  into the output strip had 212 ps of setup at SS, so they could take the
  later clock.
- Slew. On Top 06a's Vt result, 404 of the 425 drivers with loads over the
  slew limit at SS were the ECO's delay cells (HB4xp67), each driving up to
  128 um of wire: the hold repair puts a delay cell on the driver's side,
  which is inside the tile for a tile output, and legalization moved it a tile
  height away. Before the ECO (Top 05's ``6_final``) 26 drivers were over: one
  and two drive inverters and buffers on 95 to 160 um wires, and the tie
  cells (one tie-low cell fed 46 pins across 446 um). The ECO had also freed
  the delay cells before ``repair_design``, which used them as buffers.
- Quadrant loop. The timing view reads the loops into the last two tiles of
  each column 38 to 47 ps better than flat timing (release 1.0: X7 +5.0 ps in
  the view, -35.5 ps flat). Top 06a's ECO result read X7's loop at -77.9 ps in
  the view before the Vt stage, because a buffer of the ECO's
  ``repair_design`` (``wire11344``, BUFx2) drove the loop's long wire; and the
  Vt stage spends setup down to 20 ps in the view, which flat timing then
  reads as a miss.
- Register clock in sessions of two corners. On Top 07's routed top a session
  with both corners read hold from clk to the register clock at -151.5 ps at
  FF and -16.6 ps at SS where sessions of one corner read +11.4 and -9.0 ps;
  paths within the register clock read alike (15.8 ps SS, 2.2 ps FF). The
  ECO's two-corner repair had left every register clock path out.

Changes (8b8b528 to 17721f5)
----------------------------

- ``flow/top/setup.tcl``: ``tile_insertion`` 181.0 ps (tree stage and ECO).
- ``flow/top/eco_clock.tcl`` (new), sessions of one corner on the routed top
  with its extraction: ``6_eco_a`` at SS balances the clock groups, pads the
  register clock by how far the west group moved beyond its tap (wherever
  ``cts.tcl`` hangs the tap), brings X tile 7's skew chain to three, buffers
  register clock pins over 60 ps of slew (the divider's buffer takes the mux's
  clk input along) and repairs hold between clk and the register clock at SS;
  ``6_eco_b`` at FF levels the mux's clk input with the divided clock for
  shift mode and repairs those crossings at FF. Each lists the nets it
  changed.
- ``flow/top/eco.tcl``, two rounds with both corners: the listed nets are made
  again so that the incremental global route takes them up, and the
  extraction is read again; drivers of loads over 300 ps at SS take a stronger
  cell and the tie cells split per load; ``repair_design``; setup repair with
  a 20 ps margin, the loops timed with the view's 40 ps gap
  (``flow/top/loop_gap.tcl``); hold repair to 12 ps with the delay cells freed
  for it alone; every new delay cell moved to the mean of its loads. Only the
  crossings between clk and the register clock are left out. The second round
  repairs only what misses (margins 0) and keeps its input when nothing does.
- ``flow/top/vt.tcl``: the loops keep their margin with the view's gap.

Faults met on the way, each fixed before the run recorded here and each in
its own commit: the delay cells' load net took the name of the script's
output variable (the first session wrote its database under a net's name); a
bracket error in the shift pads; the clock nets' dont_touch stopped the
reconnection of the listed nets; nets that the one-corner sessions made and
the two-corner session only reconnected were left without wires after a whole
detailed route (``clknet_pad_west_eco_0``), so they are made again; made again,
they lost their extraction, and the hold repair of that attempt (stopped)
placed 3,180 delay cells instead of 928.

Lines of the run
----------------

Tree and route (``4_1_tree``, ``4_2_hold``, ``5_route``)::

    Clock: west 499.5, east 496.8, channel 498.6, x_tiles 492.6, y_tiles 489.1
    Clock: 40 delay buffers, core mean arrival 497.6 ps at the slow corner   (Top 05: 43, 512.9 ps)
    Clock: register clock lags the divider by 335.0 ps, tap wanted at 162.6 ps,
           clknet_x_tiles_ at 161.3 ps, 58.3 um away
    [INFO RSZ-0032] Inserted 3704 hold buffers.                               (Top 05: 4395)
    detailed route: 0 violations, 2,809 s

ECO::

    6_eco_a  ECO: target 506.2 ps, delay buffers to move west 1 east 0 channel 0 x_tiles 1 y_tiles 0
             ECO: clkbuf_slew_eco_1_0 on clknet_x_tiles_ drives divided_clk_reg/CLK, u_reg_clock_mux.u_mux/A1
             ECO: 4 clock nets with register pins over 60 ps of slew at SS (7 buffers)
             ECO: hold between clk and the register clock at slow, before -12.9 ps, after 5.5 ps (10 delay cells)
    6_eco_b  ECO: the mux's clk input lags the divided clock by 59.1 ps at FF, 6 delay buffers of 9.7 ps
             ECO: hold between clk and the register clock at fast, before -5.0 ps, after 16.6 ps (1 delay cell)
    6_eco_1  ECO: round 1, hold before -15.6 ps
             ECO: 40 drivers with loads over 300 ps at SS, 35 of them take a stronger cell
             ECO: quadrant loops with the view's gap: X6 100.1, X7 40.1, Y6 143.7, Y7 137.9
             ECO: hold after 12.0 ps, 928 delay cells moved beside their loads, 2,067 nets routed,
                  0 markers, 2,423 s
    6_eco    ECO: round 2, hold before -7.0 ps
             ECO: quadrant loops with the view's gap: X6 -9.0, X7 -51.1; after the setup repair 47.7, 5.6
             ECO: hold after 1.8 ps, 12 delay cells, 32 nets routed, 0 markers, 2,461 s
    7_vt     Vt: after SL 101 L 15988 R 10027 (RVT 38.4%), setup WNS -4.2 ps, 0 slew or load violators

Vt 1 and Vt 2
-------------

Vt 1 moved the divider's inverter (``_17407_``, between the divider register
and the clock mux) to RVT: the register clock is defined at the mux's output,
so the inverter timed as data and was a candidate. The register clock came
about 11 ps later at SS (mean 548.6 ps, 537.2 ps on Vt 2), and setup from
``enable_reg`` (register clock) to ``sym_data_y[59]_reg`` went from +6.3 ps
before the stage to -4.2 ps. The stage's revert step looks for swapped cells
on the data paths under their floor, and the inverter lies on the launch
clock's path; why its final floor check let the path pass is not traced.
db99f6b keeps every cell in front of a generated clock's source out of the
swap::

    Vt 2: after SL 101 L 15988 R 10027, setup WNS 8.1 ps, 0 slew or load violators
    stage hold at FF: func +2.2 ps, shift +1.4 ps

Results
-------

==================================================  =====================  =====================  =====================
Figure                                              Release 1.0            Top 07 Vt 1            Top 07 Vt 2
==================================================  =====================  =====================  =====================
Sign-off slack: setup at SS                         +0.8 ps                -4.2 ps (3 endpoints)  +8.1 ps
Sign-off slack: hold, worst corner                  -64.0 ps (FF shift)    -9.2 ps (SS, 5 ends)   +2.2 ps
Sign-off electrical (slew, load at SS)              812 pins over          pass                   pass
Whole ``signoff run`` of the top                    25 passed, FAIL        23 passed, FAIL        SIGNOFF PASS (29)
Sign-off clocks (clock pin slew at TT)              7 pins over 60 ps      pass                   pass
Flat timing, func SS: loop to X7 / X6               -35.5 / +7.6 ps        +66.2 / +43.7 ps       +66.2 / +43.7 ps
Flat timing, func SS: worst setup / hold            -35.5 / +8.8 ps        -4.2 / -9.2 ps         -0.4 / +3.0 ps
Flat timing, func FF: hold                          -12.5 ps               -9.0 ps                -9.0 ps (top into X tile 2)
Flat timing, shift SS / FF hold                     -59.0 / -64.0 ps       +14.5 / -9.0 ps        +14.5 / -9.0 ps
Clock report SS: spread, core / with register clock 101.2 / 120.1 ps       101.7 / 101.7 ps       101.7 / 101.7 ps
Clock report SS: latest core register               593.8 ps               576.2 ps               576.2 ps
Clock report SS: port registers                     31.1 ps                43.3 ps, 20 beyond 25  43.3 ps, 20 beyond 25
Top Vt mix (SLVT at most 28%, RVT at least 30%)     pass                   pass (RVT 38.4%)       pass (RVT 38.4%)
Scan shift of the eight chains                      pass                   pass                   not run again
==================================================  =====================  =====================  =====================

The whole sign-off run on Vt 1 (1,932 s): 23 passed; DRC (305 of 1,525
windows), LVS, routing, grid, equivalence and the rest pass; failed power, ir
and levels only because the build folder lacked the tile's sign-off report
(copied in from release 1.0's, the same database, before the next run);
failed clocks and electrical only on their pending rows, which nothing failed
under; slack open (above).

The whole sign-off run on Vt 2 (``signoff run signoff/txm.toml --record``,
pending rows of 688421f, GDS written again after a make fault kept Vt 1's,
see d5f9b44; DRC, the last check, ended at 1,826 s)::

    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed   (305 of 1,525 windows)
    FAIL  levels       0 of 1 items passed
            fail txm_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL txm (not signed off): 28 passed; failed: levels

The build folder's tile is a copy of the tile of record, and the tile report
in it was release 1.0's, which judged that build's tile GDS. The run's power
figure (53.5 mW) therefore counts the tiles from their Liberty views alone and
is not reported here, and the run's figures were not copied into
``runs/signoff.csv``.

Then, in the same build folder: ``signoff run signoff/txm_tile.toml --record``
on the tile of record gave SIGNOFF PASS (26 passed; figures equal to Tile
07's), and the top's whole run again on the same Vt 2 database::

    PASS  slack        36 of 36 items passed, 513 s
    PASS  electrical   13 of 13 items passed, 512 s
    PASS  clocks       13 of 13 items passed, 721 s
    PASS  power        3 of 3 items passed, 515 s
    PASS  ir           2 of 2 items passed, 1096 s
    PASS  drc          3 of 3 items passed, 1862 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=224.37 ... setup_slack_ns=0.008055 hold_slack_ns=0.002172
    SIGNOFF PASS txm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

Its figures are in ``runs/signoff.csv``. The project's own checks (flat
timing, clock report) still fail on this database, below.

What the misses come from
-------------------------

- X tiles and register clock late after the ECO's route. At SS the X tiles'
  clock pins came 36 ps later than the other groups (x_tiles 536.9 ps against
  496.7 to 512.1) and the register clock's flops 34 ps later than the core
  mean on Vt 2 (537.2 against 503.5 ps). The clock path to X tiles 0 to 3
  gained 34 ps on one wire, from ``clkbuf_x_tiles_`` to ``clkbuf_x_tiles_0``
  (92.6 ps on ``6_final``, 126.7 ps on ``7_vt``): the register clock's tap lies
  on that trunk net (``clknet_x_tiles_``, 58 um from the divider), so the
  divider's clock slew buffer changed its pins and the ECO routed the whole
  trunk again, without the route stage's resistance-aware layer assignment.
  The same move puts X tiles 0 to 3 at 543 to 548 ps in the clock report
  (spread 101.7 ps) and gives the flat FF hold miss on X tile 2's symbol
  inputs (-9.0 ps; the timing view reads the same pins at +2.2 ps).
- Flat setup at SS on ``u_regfile.write_address[7]_reg`` (-0.4 ps, register
  clock): the view reads +46 ps on that path group; not traced.
- Port registers: the samples' registers spread 41 ps at SS (488.6 to 529.6
  ps), with the east group 12 ps earlier than the west after the route.

Next: the tree stage gives the register clock a tap buffer of its own beside
the divider, so that no ECO edit touches a trunk net; the ECO's incremental
route keeps the clock nets on the route stage's layers. Both need a whole top
run.

The layout picture of ``7_vt``: ``runs/img/top-07.png`` (written by
``scripts/layout_png.sh``).
