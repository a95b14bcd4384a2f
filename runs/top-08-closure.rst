Top 08: the register clock's own tap buffer, and the ECO's clock and long nets
==============================================================================

Top 07 left the flat hold at FF (-9.0 ps into X tile 2), the clock spread
(101.7 ps at SS) and the port registers' window (20 beyond 25 ps) open, all
traced to the ECO routing the X tiles' clock trunk again after an edit of the
register clock's tap (design review row 30). Top 08 is a whole top run from
the clock tree on, 8 threads, in a build folder of its own with the tile of
record (Tile 07) and Top 07's placement (the stages up to ``3_3_detail_place``
have the same inputs): the tree, hold and route stages with the flow of
5bb8591, the ECO with that of 534d743 (rounds 1 and 2) and 7ae2f42 (round 3
and the last hold session), the Vt stage unchanged (db99f6b). The last hold
session and the final Vt stage ran in a copy of that folder, so that the
checks of the first Vt result (Top 08a) could read theirs. In each folder
``signoff run signoff/txm_tile.toml --record`` on the tile of record gave
SIGNOFF PASS (26 passed; 303 s and 281 s) before the top's checks below.

What was read before the run
----------------------------

- Layers of the routed clock nets in Top 07 (``6_final`` against ``7_vt``):
  ``clknet_x_tiles_`` 305 um on M7 before the ECO, 301 um on M5 after it;
  the channel leaf net ``clknet_channel_111`` (reset copies) 147 um on M7
  before, 96 um on M3 after; ``clknet_west_000000`` 118 um on M7 and 75 on
  M6 before, 83 um on M2 and 79 on M3 after. The route stage's global route
  is resistance-aware; the ECO's incremental route is not, and the clock
  layer range leaves out nets that drive registers.
- Long signal nets in Top 07: of the nets over 60 um, the 104 that the first
  round routed again carried 2,154 um on M2 and M3 before and 2,415 um after
  (``net6740``: 0.8 of 180 um before, all of its 188 um after;
  ``samples[654]``: 0.3 um before, 149 um after); its 16 new long nets had
  960 of 2,166 um there. Its second round read X tile 7's loop at -51.1 ps.
- Clock report on Top 07's ``6_final`` (before the ECO): spread 84.5 ps at
  SS, one port register (``dac_valid_reg``) 29.6 ps from the port mean.
- Incremental route of the same ``clknet_x_tiles_`` made again on Top 07's
  ``6_eco_b``: 301 um on M5 with the clock layers at M4 to M7, with
  ``grt::set_resistance_aware`` as well; 301 um on M7 with the clock layers
  at M6 and M7. Leaf nets stayed on M2 and M3 until the signal layers were
  limited too.

Changes
-------

- ``flow/top/cts.tcl`` (5bb8591): the divider and the mux's clk input hang on
  a tap buffer of their own (``clkbuf_reg_tap``) between them; its input
  tries each tree net within 60 um whose driver arrives up to 60 ps before
  the divider's wanted arrival, with its wire, and keeps the one that brings
  the divider nearest.
- ``flow/top/eco.tcl`` (5bb8591, 6ac8759, 356d189): listed clock nets over 20 um
  are routed first with every layer range at M6 and M7; signal nets over 60
  um that a round routes are routed again on M4 to M7.
- ``flow/top/eco_clock.tcl``, ``flow/top/eco_strips.tcl``,
  ``flow/top/balance.tcl`` (c2bd374, 534d743): a session at FF reads the two
  strips' port registers; the SS balance takes the strip moves that bring
  them nearest at the worse corner; a port register over 20 ps from the port
  mean moves to a nearer leaf of its group; the register clock takes the
  delay buffers that bring its mean to the balance target.
- ``flow/top.mk``, ``flow/top/eco_hold.tcl`` (6bd27e5, 7ae2f42): a third
  round, and a last session at FF that puts delay cells in front of what
  still misses hold on the last round's extraction and routes them.

Stage names. The second round ran under 534d743's rule, which named its
result ``6_eco``; 6bd27e5 added a third round and renamed the second's result
``6_eco_2``, and the files were renamed to match (same script, same inputs).
The third round ran under 6bd27e5 as ``6_eco``; 7ae2f42 renamed it
``6_eco_3`` for the last hold session, the files were renamed again and
their dates brought forward so that make would not run the same round on
the same inputs a second time.

Lines of the run
----------------

Tree, hold and route::

    Clock: west 499.5, east 496.8, channel 498.6, x_tiles 492.6, y_tiles 489.1
    Clock: 40 delay buffers, core mean arrival 497.6 ps at the slow corner
    Clock: tap buffer on clknet_x_tiles_ (161.3 ps, 58.3 um away) brings the divider to 199.2 ps
    Clock: tap buffer on clknet_pad_west_11 (141.0 ps, 38.0 um away) brings the divider to 164.0 ps
    ... five more nets tried
    Clock: register clock lags the divider by 335.0 ps, divider wanted at 162.6 ps,
           tap buffer on clknet_pad_west_11 brings it to 164.0 ps
    Clock: register clock mean 498.7 ps against the core mean 497.6 ps
    [INFO RSZ-0032] Inserted 4067 hold buffers.   (shift mode: 250)   (Top 07: 3704)
    detailed route: 0 violations, 3,176 s

Clock report on ``6_final`` (before the ECO): SS spread 73.8 ps core, 96.5
ps with the register clock (PASS); FF spread 105.0 ps with the register
clock, 128 port registers beyond 25 ps (FAIL): after the route the register
clock came 26.7 ps ahead of the core mean at SS and 57 ps at FF, and the
strips' port registers 6.5 ps apart at SS and 23.7 ps at FF.

ECO::

    6_final_strips_fast  at FF the port registers' means are west 314.5 and east 338.2 ps, a delay buffer 9.9 ps
    6_eco_a  clock groups west 504.6, east 513.3, channel 519.0, x_tiles 506.2, y_tiles 522.7
             target 522.7 ps, delay buffers to move west 1 east 1 channel 0 x_tiles 1 y_tiles 0
             the strips take 1 and 0 delay buffers (were 1 and 1), east minus west -9.1 ps at SS and 13.8 at FF
             the register clock's mean 487.1 ps at SS against the target 522.7 ps: 2 delay buffers
             X tile 7's leaf had 1 delay buffers in front, now 3
             2 clock nets with register pins over 60 ps of slew at SS (5 buffers, reset copies)
             port registers' mean 514.7 ps at SS, 37 of 3612 more than 20 ps from it, 23 moved
             hold between clk and the register clock at SS: -21.0 ps before, +5.9 after (31 delay cells)
    6_eco_b  the mux's clk input lags the divided clock by 58.8 ps at FF, 6 delay buffers of 9.9 ps
             hold between clk and the register clock at FF: 0.0 before, +17.0 after (1 delay cell)
    6_eco_1  hold before -10.8 ps; 11 listed clock nets over 20 um routed on M6 and M7
             39 drivers with loads over 300 ps at SS, 33 take a stronger cell
             quadrant loops with the view's gap: X6 -40.3, X7 -76.1, Y6 136.2, Y7 118.6;
               after the setup repair X6 38.7, X7 37.1
             hold after 12.0 ps, 723 delay cells moved beside their loads
             238 signal nets over 60 um routed again on M4 to M7; 1,721 nets routed; 0 markers; 2,513 s
    6_eco_2  hold before -5.2 ps; loops X6 135.5, X7 107.4 (Top 07's second round: -9.0, -51.1)
             hold after 0.9 ps (2 delay cells); 0 markers; 2,761 s
    6_eco_3  hold before -6.1 ps (dac_data[909]_reg at FF)
             the repair resized a cell, undid it and read the path on the net's
             estimated parasitics (+0.03 ps), so nothing changed and the input was kept
    7_vt     (on 6_eco_3) SL 87 L 16368 R 10026 (RVT 37.9%), setup WNS +15.4 ps
             hold at FF -6.1 ps in both modes, on dac_data[909]_reg alone

Checks on that first Vt result (``7_vt`` on ``6_eco_3``, Top 08a). The
whole ``signoff run signoff/txm.toml`` (-j 4) passed 21 checks (equivalence,
the RTL comparison, LVS, electrical, clocks, power, grid, corners and the
rest) and failed slack on that one endpoint alone::

    FAIL  slack        34 of 36 items passed, 502 s
            fail hold/func/FF: -0.006104 ns (at least 0), gen_x[1].u_tile/samp_q[45] to
                 dac_data[909]_reg/D; 1 of 13127 endpoints miss, by 0.006104 ns in all
            fail hold/shift/FF: -0.006104 ns (at least 0), the same endpoint

It was stopped at 900 s, before IR drop, DRC and levels, because it ran
beside the last hold session's detailed route, which the kernel had killed
for memory (47 GB machine; the route takes 18 GB). The hold session was run
again alone.

The clock report and flat timing, on a copy of the same netlist and
extraction:

=====================================================  ==================  ==================
Figure                                                 Top 07 Vt 2         Top 08a
=====================================================  ==================  ==================
Clock report SS: spread core / with register clock     101.7 / 101.7 ps    84.2 / 84.2 ps
Clock report SS: register clock mean / core mean       537.2 / 517.3 ps    522.2 / 522.0 ps
Clock report SS: latest core register                  576.2 ps            574.9 ps (X tile 7)
Clock report SS: port registers                        43.3 ps, 20 beyond  37.8 ps, 2 beyond 25 ps (25.5)
Clock report FF: spread with register clock            not read            91.5 ps, PASS
Clock report FF: port registers                        not read            30.5 ps, PASS
Flat func SS: loop to X7 / X6                          +66.2 / +43.7 ps    +110.1 / +126.4 ps
Flat func SS: loop to Y7 / Y6                          +131.1 / +128.1 ps  +126.5 / +132.3 ps
Flat func SS: worst setup                              -0.4 ps             -29.3 ps (scan_in[0] into X tile 0)
Flat func FF: worst hold                               -9.0 ps             -5.3 ps (dac_data[909]_reg)
Flat shift SS / FF                                     pass / -9.0 ps      pass / -5.3 ps (same register)
=====================================================  ==================  ==================

The flat SS miss runs from the scan_in[0] port (500 ps of input budget after
the reference register's clock, ``gen_y[4].u_tile/u_mapper.offset_rotation[2]_reg``
at 563.9 ps late arrival) through the top's input buffer and two buffers of
the route stage's repair (174 ps to X tile 0's pin) and four of the tile's
hold buffers to X tile 0's first scan flop, whose clock comes at 473.3 ps::

    500.0 1063.9 v input external delay
     25.3 1089.2 v scan_in[0] (in)
     48.3 1137.5 v input563/Y (BUFx2_ASAP7_75t_SL)
     59.0 1196.4 v wire6249/Y (BUFx12_ASAP7_75t_L)
     66.8 1263.2 v wire6248/Y (BUFx16f_ASAP7_75t_L)
     79.6 1342.8 v gen_x[0].u_tile/hold2907/Y (BUFx2_ASAP7_75t_R)
    ... three more of the tile's buffers
          1457.5 v gen_x[0].u_tile/u_exchange.previous[0]_reg/SI
    -29.3   slack (VIOLATED)

The top's own timing (the tile's view) reads this path within its setup
slack (sign-off setup at SS met on Top 08a); the timing view and flat timing
differ on the tiles' inputs as they do on the quadrant loops (review row 27).
Reading the boundary extraction before the constraints, so that the
reference register is chosen on the joined nets, picks the same register
(tried; mean 526.9 ps).

Then ``flow/top/eco_hold.tcl`` on ``6_eco_3``::

    ECO: hold at FF before -6.1 ps, 1 register inputs under zero
    ECO: dac_data[909]_reg/D misses hold by 6.1 ps at FF, 1 delay cells in front
    detailed route: 57 markers after the first pass, 0 after the fifth; 2,708 s
    ECO: hold at FF after the route 1.6 ps, 0 register inputs under zero
    7_vt  SL 87 L 16369 R 10026 (RVT 37.9%), setup WNS +15.4 ps, 0 slew or load violators
          stage hold at FF: +1.6 ps in func and in shift mode

Its first attempt was killed by the kernel for memory in its detailed route,
beside the sign-off run on Top 08a; run again alone, as above.

Results
-------

On Top 08's final database (``7_vt`` on ``6_eco``), in its build folder:
the post-stage checks (``make flat-timing``, ``make clock-report``,
``make top-scan-shift``, ``scripts/vt_mix.tcl``) and the whole
``signoff run signoff/txm.toml --record``, after the tile's own run in the
same folder.

==================================================  =====================  =====================
Figure                                              Top 07 Vt 2            Top 08
==================================================  =====================  =====================
Sign-off slack: setup at SS                         +8.1 ps                +7.5 ps
Sign-off slack: hold, worst corner                  +2.2 ps (FF)           +0.3 ps (SS), +1.6 FF
Whole ``signoff run`` of the top                    SIGNOFF PASS (29)      SIGNOFF PASS (29)
Stage setup WNS at SS after the Vt stage            +8.1 ps                +15.4 ps
Stage hold at FF, func and shift                    +2.2 / +1.4 ps         +1.6 / +1.6 ps
Flat func SS: loop to X7 / X6                       +66.2 / +43.7 ps       +110.1 / +126.4 ps
Flat func SS: loop to Y7 / Y6                       +131.1 / +128.1 ps     +126.5 / +132.3 ps
Flat func SS: worst setup                           -0.4 ps                -29.0 ps (scan_in[0] into X tile 0)
Flat func SS: register clock group                  -0.4 ps                -5.9 ps (u_regfile.write_address[7])
Flat func FF: worst hold                            -9.0 ps                +2.0 ps, PASS
Flat shift SS / FF                                  pass / -9.0 ps         pass / pass (hold +2.0 ps)
Clock report SS: spread, with register clock        101.7 ps               84.2 ps
Clock report SS: register clock / core mean         537.2 / 517.3 ps       522.2 / 522.0 ps
Clock report SS: latest core register               576.2 ps               574.9 ps (limit 600)
Clock report SS: port registers                     20 beyond 25 ps        2 beyond 25 ps (25.5 ps)
Clock report FF: spread / port registers            not read               91.5 ps / 30.5 ps, PASS
Top Vt mix (SLVT at most 28%, RVT at least 30%)     RVT 38.4%              SLVT 0.3%, RVT 37.9%, PASS
Scan shift of the eight chains                      pass (Vt 1)            pass (7 x 4,721, 4,720)
==================================================  =====================  =====================

The whole sign-off run (``signoff run signoff/txm.toml --record``, -j 8,
1,876 s; the tile's own run in the same folder before it, SIGNOFF PASS, 26
passed, 281 s)::

    PASS  electrical   13 of 13 items passed, 474 s
    PASS  slack        36 of 36 items passed, 475 s
    PASS  lvs          7 of 7 items passed, 501 s
    PASS  power        3 of 3 items passed, 823 s
    PASS  clocks       13 of 13 items passed, 854 s
    PASS  ir           2 of 2 items passed, 1254 s
    PASS  drc          3 of 3 items passed, 1865 s   (305 of 1,525 windows)
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=3981.2 ... power_mw=224.39 ... setup_slack_ns=0.007496 hold_slack_ns=0.000264
    SIGNOFF PASS txm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

The hold figure is a crossing at SS (``u_buffer.beat[390]_reg`` on clk to
``training_y[198]_reg`` on the register clock, +0.3 ps); at FF the worst is
+1.6 ps. Its figures are in ``runs/signoff.csv``. The Vt report was started
after it and stopped before its end; it was not run on Top 08.

What is left
------------

- Flat func SS setup, -29.0 ps from the scan_in[0] port into X tile 0's
  first scan flop (above): an input-port budget, read flat against a tile
  register as reference (563.9 ps late arrival), where the top's own timing
  reads it against a top register near the core mean and passes it in
  sign-off. In func mode scan_en is held at 0, so the path carries no data
  there; it is timed and stays a miss. The ECO's setup repair reads the top
  with the tiles' views; timing the tiles' scan inputs with the view's gap,
  as the quadrant loops are (``flow/top/loop_gap.tcl``), is the next step.
- Flat func SS setup in the register clock's group, -5.9 ps into
  ``u_regfile.write_address[7]_reg`` (and two more under zero; TNS of the
  run -65.5 ps with the scan_in path): not traced, since the report lists
  the endpoint alone (Top 07: -0.4 ps on the same register). The register
  clock now lands on the core mean (Top 07: 20 ps after it).
- Port registers at SS: two stream input registers (``u_buffer.beat[478]``,
  ``[482]``) 25.5 ps behind the port registers' mean, against the plan's aim
  of 25 ps (sign-off's limit 50 ps is met). Their leaf had no other leaf of
  the logic strip within 30 um at least 5 ps nearer the mean when the ECO
  read them (24.6 ps); the later rounds moved them 0.9 ps. The stream input
  registers spread 31 ps within the logic strip's tree.
- Not run on Top 08: the hand-off views and a release cut from it.

The layout picture of ``7_vt``: ``runs/img/top-08.png`` (written by
``scripts/layout_png.sh``).
