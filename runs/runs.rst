Runs
====

One row per run that decided something. Timing is at SS, func mode, with ideal
clocks before the tree. Hold, overflow and DRC are given once a run reaches the
stage that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - T1
     - tile, 25 taps
     - 6510804
     - placement
     - -12.4
     - -379.3
     - not run
     - not routed
     - not run
     - 3,724 (synthesis)
     - Tile 01, Tile 02
   * - T2
     - tile, 19 taps
     - 19465f9
     - placement
     - +2.2
     - 0
     - not run
     - not routed
     - not run
     - 3,372
     - Tile 02
   * - P1
     - top with tile views
     - f3f5386
     - placement
     - -506.6
     - -226,000
     - +21.0
     - not routed
     - not run
     - see Top 01
     - Top 01
   * - P2
     - top, tile views and flat
     - 19465f9
     - placement
     - +17.6 (flat +33.3)
     - 0
     - +21.1
     - not routed
     - not run
     - see Top 02
     - Top 02
   * - T3
     - tile, 19 taps
     - 562c3fe
     - routed, filled, GDS
     - +1.9 (FF +57.4)
     - 0
     - +6.0 FF, +0.8 FF shift
     - 0
     - 0 router markers
     - see Tile 03
     - Tile 03
   * - S1
     - tile sign-off
     - 562c3fe
     - whole signoff run
     - +3.9 (FF +54.7)
     - 0
     - +3.1 FF
     - 0
     - 0
     - 3,494
     - Tile 04
   * - S2
     - tile ECO and sign-off
     - 4e911ee
     - SIGNOFF PASS
     - +3.9 (FF +54.7)
     - 0
     - +3.1 FF
     - 0
     - 0
     - 3,494
     - Tile 05
   * - T4
     - tile Vt recovery and sign-off
     - 60d2471
     - SIGNOFF PASS on 8_vt
     - +2.1 (sign-off +3.9)
     - 0
     - +6.0 FF, +0.8 FF shift (sign-off +3.1)
     - 0
     - 0
     - 3,494
     - Tile 06
   * - P3
     - top, first built tree and route
     - 3f9bc74
     - routed and filled
     - -55.0 (tile views)
     - -102.4
     - -66.5 FF
     - 0
     - 2 router markers (abutting SRAMs)
     - not measured
     - Top 03, Top 04
   * - P4
     - top, route, Vt and sign-off
     - b9835e5
     - GDS, whole signoff run
     - +6.4 after Vt (flat +2.1)
     - 0
     - -49.7 FF, -24.1 SS
     - 0
     - 0 router markers; DRC in Top 04
     - see Top 04
     - Top 04
   * - T5
     - tile, loads by side, sample hold budget, sign-off
     - 599745c
     - SIGNOFF PASS on 8_vt
     - +2.8 (sign-off +1.4)
     - 0
     - +6.2 FF (sign-off +4.7)
     - 0
     - 0
     - 3,511
     - Tile 07
   * - P5a
     - top, rails inside the die, ECO balance, tile with 845 ps budget
     - 622fb56
     - routed; ECO stopped before its route
     - +1.6 at global route
     - 0
     - -6.2 FF before route; ECO -98.3 (two-corner register clock)
     - 0
     - 0 router markers
     - not measured
     - Top 05
   * - P5b
     - top rebuilt, ECO balance and repair, Vt, sign-off
     - e771152 (records af06a1c)
     - GDS, whole signoff run
     - -22.4 sign-off (flat -28.2, loop to X7)
     - -188.1
     - -19.0 FF func, -70.0 FF shift
     - 0
     - 1 M3 marker after the ECO; DRC passes
     - 4,068
     - Top 05
   * - R1
     - release 1.0: tile and top from a fresh clone, ``make signoff``
     - 761ec2f
     - both levels to GDS, ``signoff run --release`` on each, checks, hand-off
     - tile +1.4, top +0.8 (flat -35.5, loop to X7)
     - 0
     - tile +4.7 FF; top -12.8 FF func, -64.0 FF shift
     - 0
     - top: 0 markers, DRC passes; tile SIGNOFF PASS
     - 4,073
     - Release 1.0
   * - P6a
     - top, reworked ECO, first round on Top 05's ``6_final``
     - 96486e7 (first round without the last two steps)
     - ``6_eco_1``, Vt stage, flat timing and clock report
     - +6.1 after Vt (flat -30.3, loop to X7)
     - not read
     - -2.7 FF func and shift (stage); flat -5.4 SS
     - 0
     - 1 M3 marker
     - not read
     - Top 06
   * - P6
     - top, reworked ECO, second round on P6a's ``6_eco_1``
     - 96486e7
     - ``6_eco``, Vt stage
     - +0.7 after Vt
     - not read
     - -11.8 FF func and shift (stage)
     - 0
     - 357 router markers (M3, column channel)
     - not read
     - Top 06
   * - P7
     - top, whole run with the tile's insertion inside the top, ECO in sessions of one corner, Vt 1
     - 8b8b528 to ``6_final``, 17721f5 for the ECO and Vt
     - ``7_vt``, whole ``signoff run``, flat timing, clock report, scan shift
     - -4.2 (sign-off; flat -4.2, loop to X7 +66.2)
     - -11.9
     - -9.2 SS (clk to register clock); FF met
     - 0
     - 0 router markers; DRC passes
     - 3,947
     - Top 07
   * - P7b
     - top, P7 with the Vt stage run again
     - db99f6b
     - ``7_vt``, sign-off slack, flat timing, clock report, whole ``signoff run``
     - +8.1 (flat -0.4)
     - 0
     - +2.2 FF (sign-off); flat -9.0 FF
     - 0
     - 0 router markers
     - 3,947
     - Top 07
   * - P8a
     - top, whole run from the tree with the register clock's tap buffer, the ECO's long nets on the upper layers and its strips at both corners, three rounds, Vt
     - 5bb8591 to the route, 534d743 for the ECO, 6bd27e5 for the third round
     - ``7_vt`` on ``6_eco_3``, clock report, flat timing, ``signoff run`` (stopped at 900 s)
     - +15.4 (flat -29.3, scan_in[0])
     - not read
     - -6.1 FF func and shift (one endpoint, ``dac_data[909]_reg``)
     - 0
     - 0 router markers
     - not read
     - Top 08
   * - P8
     - top, P8a with the last hold session at FF and the Vt stage again
     - 7ae2f42
     - ``7_vt`` on ``6_eco``, whole ``signoff run``, flat timing, clock report, scan shift, Vt mix
     - +7.5 (sign-off); flat -29.0 (scan_in[0])
     - 0 (sign-off)
     - +1.6 FF (stage); flat +2.0 FF
     - 0
     - 0 router markers; DRC passes; SIGNOFF PASS
     - 3,981
     - Top 08
   * - P9
     - top, P8's third round with a session at SS on the port paths, the last hold session and the Vt stage again
     - 2521cba
     - ``7_vt`` on ``6_eco``, whole ``signoff run``, flat timing, clock report, scan shift, Vt mix
     - +15.5 (sign-off); flat +8.4
     - 0 (sign-off)
     - +0.3 SS, +1.6 FF (sign-off); flat +0.3 SS, +2.0 FF
     - 0
     - 0 router markers; DRC passes; SIGNOFF PASS
     - 3,981
     - Top 09
   * - C10
     - tile and top, ``make signoff`` of a clean clone, stopped by hand in the ECO's second round
     - 829ba6e
     - tile: ``8_vt`` and ``signoff run --release`` (SIGNOFF PASS); top: ``6_eco_1``
     - tile +1.4; top X7 loop -16.8 with the view's gap before the second round's repair
     - not read
     - top +4.6 (first round's extraction, both corners)
     - 0
     - route stage 1 marker, 0 after the first round
     - not read
     - Top 09 (clean build)
   * - R2
     - release 1.1: tile and top from a fresh clone, ``make signoff``
     - 3a915aa
     - both levels to GDS, ``signoff run --release`` on each (the top's run again alone), checks, hand-off
     - tile +1.4, top +27.8 (flat +21.5; loops X6 +28.9, X7 +31.7)
     - 0
     - tile +4.7 FF; top +0.3 (FF +2.3) (flat +0.3 SS, +2.3 FF)
     - 0
     - top: 0 markers, DRC passes; SIGNOFF PASS at both levels
     - 3,997
     - Release 1.1
   * - V1
     - tile view against flat timing on Top 09's and release 1.1's databases; the branch's top placement and tree in two folders
     - 5afa862 to 96ebc66
     - views rebuilt from ``8_vt``, ``make view-compare`` (func and shift, SS and FF); top ``2_1_floorplan`` to ``4_cts``
     - view against flat: 9 of 132 comparisons over 5 ps on Top 09, 5 of 120 on release 1.1 (worst +14.5 setup, wrap); tree stage -2.3, X7 loop +49.2 through the new view
     - not read
     - tree stage -1.3 (SS, before the route)
     - not routed
     - not routed
     - not read
     - View 01
   * - V2
     - tile with output drivers at their pins (build N1's tile); tile and hand-off views against flat timing on release 1.1's top databases
     - a1a2b33 to 401a61d
     - tile to ``8_vt`` and its sign-off; ``make view-compare`` and ``make handoff-compare``
     - tile +2.9 (sign-off); view against flat: 132 of 132 within 5 ps (largest 2.6); hand-off views against flat: 144 of 144 within 5 ps (largest 2.9)
     - 0
     - tile +4.7 (FF)
     - 0
     - tile 0
     - tile 3,511
     - View 02
   * - N1
     - whole build of the new flow (tile and top, 8 threads), stopped in the ECO; the route stage of 61a831b on its tree
     - a1a2b33; 61a831b
     - top ECO round 3 (``6_eco_3``, then stopped); route of 61a831b to ``6_final``
     - N1: -104.2 after the route, -47.7 after ECO round 2, -1.0 after round 3 (X7 loop); 61a831b's route: X7 +54.5, worst -7.4
     - not read
     - ECO round 2 +0.1 (SS, estimated)
     - 0
     - 0 after the route (both)
     - not read
     - View 02
   * - R3
     - release 1.2: tile and top from a fresh clone, ``make signoff``; build B of the same commit in another folder
     - ce38248
     - both levels to GDS, ``signoff run --release`` on each, checks, hand-off, both comparisons with flat timing (15 of 15 steps); build B through ``7_vt`` and the hand-off
     - tile +2.9, top +9.8 (flat +9.8; loops X6 +163.5, X7 +145.1); X7 loop +117.2 after the route
     - 0
     - tile +4.7 FF; top +1.3 (FF +4.1) (flat +1.3 SS, +4.1 FF)
     - 0
     - top: 0 markers after the route, DRC passes; SIGNOFF PASS at both levels
     - 4,002
     - Release 1.2
   * - T8
     - tile at 95.04 x 60.48 um, the neighbour links' hold budget split at 20 ps
     - 2177840
     - GDS, Vt stage, sign-off
     - +5.3 (sign-off)
     - 0
     - +6.5 FF
     - 0
     - 0 markers; SIGNOFF PASS (28 passed, record renewed)
     - 3,524
     - Tile 08
   * - P10
     - top at 265.92 x 552.00 um (2.08 to 1) on the tile of Tile 08
     - 2177840
     - ECO round 3 (stopped there)
     - loops X7 +189.4, Y7 +80.6 after round 2 (flow, through the views)
     - not read
     - -0.9 before round 3 (flow)
     - 0
     - 0 after the route and rounds 1 and 2; no sign-off run
     - not read
     - Top 10
   * - P10b
     - top, Top 10's databases to ECO round 1, later rounds by flavor swaps
     - 2c9de6c
     - ECO rounds 2 and 3, ports, hold, Vt stage, hand-off
     - +25.0 (flow), loops X7 +166.8, Y7 +81.8
     - 0
     - +2.4 FF (flow's hold report)
     - 0
     - no route in rounds 2 and 3 (97 and 99 s); no sign-off run, ``--record --only`` of the figures' checks passed
     - 3,978
     - Top 10 (second pass)
   * - R4
     - both levels at 2.08 to 1, release 1.3
     - a4ddfb1
     - both levels to GDS, ``signoff run --release`` on each, checks, hand-off, both comparisons with flat timing (15 of 15 steps); build B through ``7_vt`` and the hand-off
     - tile +5.3, top +25.0 (flat +20.0; loops X6 +178.0, X7 +165.4, Y6 +108.3, Y7 +79.5)
     - 0
     - tile +6.5 FF; top +9.2 SS, +2.4 FF (flat +9.2 SS, +2.4 FF)
     - 0
     - top: 0 markers after the route, DRC passes; SIGNOFF PASS at both levels
     - 3,978
     - Release 1.3
   * - P11
     - top, probes on release 1.3's databases
     - a4ddfb1 (databases); probes in ``runs/probes``
     - none built: path reading at ``4_cts`` and ``6_final``; an incremental detailed route of ``6_eco_1`` with 21 nets guided, stopped in its fifth iteration
     - loop Y7 +162.3 (``4_cts``), +82.3 (``6_final``)
     - not read
     - not read
     - not read
     - 90 markers left by the probe's route (not a database of the build)
     - 3,978 (release)
     - Top 11
   * - P12
     - both levels from RTL, main after release 1.3 (ports at reset, register clock through a clock gate)
     - 36dc087 (flow of f363d87)
     - both levels to GDS in one folder; ``signoff run --release`` on each; flat timing, clock report, both view comparisons, scan shift, four-state, Vt report
     - tile +5.3, top +11.9 (flat +11.9; loops X6 +186.6, X7 +190.9, Y6 +173.6, Y7 +162.1)
     - 0
     - tile +6.5 FF; top +4.6 SS, +9.1 FF (flat +4.6 SS, +7.4 FF)
     - 0
     - top: 0 violations after each route, DRC passes; SIGNOFF PASS at both levels
     - 4,005
     - Top 12
