Top 09: the port paths at SS, ahead of the last hold session
=============================================================

Top 08 passed the whole sign-off run at both levels and left two of the
project's own checks open, both on port paths (design review rows 32 and 34):
flat timing at SS in func mode (-29.0 ps from ``scan_in[0]`` into X tile 0's
first scan flop, -5.9 ps from ``core_rst_n`` into the register file's write
address) and the clock report's port window at SS (two stream input
registers 25.5 ps from the port registers' mean, against the plan's 25 ps).
Top 09 adds one ECO session at SS on Top 08's third round (``6_eco_3``), then
runs the last hold session and the Vt stage again, 8 threads, in a copy of
Top 08's build folder (flow of 2521cba). The tile is the tile of record (Tile
07); ``signoff run signoff/txm_tile.toml`` in the same folder gave SIGNOFF
PASS (27 passed) before the top's checks.

What was read before the run
----------------------------

On Top 08's final database (``7_vt``), in sessions of one corner at SS:

- The reference pins that the constraints' ``at_mean_arrival`` picks. In the
  top's session (tiles as views): ``south_in_x[10]_reg/CLK``, late arrival
  536.7 ps; over the top's 4,374 register clock pins. In flat timing:
  ``gen_y[4].u_tile/u_mapper.offset_rotation[2]_reg/CLK`` at 563.9 ps, over
  36,921 clk registers of which 32,544 are inside the tiles. Every input of
  clk is timed 27.2 ps shorter flat.
- The register file path, traced flat: ``core_rst_n`` (500 ps budget after
  the reference) through a delay cell, two AND gates and two fanout buffers
  (``fanout3710``, BUFx3 on 37.5 fF, 160 ps of slew, 97 ps) to
  ``u_regfile.write_address[7]_reg`` on the register clock: -5.9 ps flat,
  +21.3 ps in the top's session. 27.2 ps of the gap is the reference.
- The scan path: +34.6 ps in the top's session through the tile's view,
  -29.0 ps flat, so 36.4 ps beyond the reference; the quadrant loops read
  38 to 47 ps worse flat than through the view (``flow/top/loop_gap.tcl``).
- The port window: the 18 registers on leaf ``clknet_west_111111`` (BUFx12f,
  LVT) at the north end of the logic strip have a mean of 538.3 ps; the
  nearest other leaf driver lies 68 um from ``u_buffer.beat[478]_reg``, with a
  mean 4 ps earlier, which is why the ECO's move to a nearer leaf (within 30
  um, at least 5 ps nearer) found none.

Changes
-------

- ``flow/top/eco_ports.tcl`` and ``flow/top.mk`` (2521cba): a session at SS
  on ``6_eco_3`` writes ``6_eco_4``, which the last hold session reads. The
  driver of a leaf with a port register more than 22 ps from the port mean
  takes the flavor of its footprint that brings that leaf's port registers
  nearest the mean (same layout, no wire changes). Setup is repaired with a
  margin of 5 ps, the inputs of clk 30 ps later and every tile's inputs with
  the loops' 40 ps of uncertainty (``flow/top/input_gap.tcl``), inside an
  incremental global route, and the changed nets are routed.
- ``flow/top/vt.tcl`` (2521cba): the Vt stage keeps both gaps while it swaps.

Lines of the run
----------------

``6_eco_4`` (2,621 s, 19.6 GB)::

    ECO: setup 12.0 ps, hold 0.47 ps at SS before
    ECO: port registers' mean 514.9 ps at SS, 9 of 3612 more than 22 ps from it, on 1 leaves
    ECO: leaf clknet_west_111111, driver clkbuf_west_111111: farthest port register from the mean
         with BUFx12f_ASAP7_75t_L 25.5, BUFx12f_ASAP7_75t_SL 21.1, BUFx12f_ASAP7_75t_R 32.7;
         takes BUFx12f_ASAP7_75t_SL
    ECO: port registers' mean 514.9 ps at SS after, farthest 21.5 ps from it, 0 more than 22 ps
    ECO: as the constraints give them, inputs of clk: 21.3 ps at u_regfile.write_address[7]_reg/D;
         tiles' scan inputs: 34.6 ps at gen_x[0].u_tile/scan_in
    ECO: with the gaps, inputs of clk: -35.4 ps at gen_x[0].u_tile/scan_in; quadrant loops:
         X6 135.5, X7 107.4, Y6 136.9, Y7 119.2
    [INFO RSZ-0051] Resized 11 instances: 5 up, 0 up match, 0 down, 6 VT
    ECO: after the setup repair, inputs of clk: 5.4 ps at u_regfile.write_data[29]_reg/D;
         tiles' scan inputs: 7.5 ps at gen_x[0].u_tile/scan_in; loops unchanged
    ECO: 3 signal nets to route span more than 60 um, routed again on M4 to M7: net563 net6247 net6248
    ECO: 11 nets to route; detailed route: 0 violations
    ECO: setup 12.0 ps, hold 0.46 ps at SS on the new extraction

Its first attempt stopped with a segmentation fault in ``repair_timing``
(``grt::GlobalRouter::getPinGridPositions`` under a buffering move), since
the repair ran before the incremental global route was opened; as in
``eco.tcl``, it now runs inside one.

``6_eco`` (last hold session at FF, 2,708 s in Top 08), then ``7_vt``::

    ECO: hold at FF before -6.1 ps, 1 register inputs under zero   (dac_data[909]_reg, as in Top 08)
    ECO: hold at FF after the route 1.6 ps, 0 register inputs under zero
    Vt:  with the gaps, quadrant loops X6 126.5, X7 98.4, Y6 136.9, Y7 119.2;
         inputs of clk 5.7 ps; tiles' scan inputs 12.6 ps
    Vt:  after SL 90 L 16383 R 10009, setup WNS 15.5 ps, 0 slew or load violators
    stage hold at FF: +1.6 ps in func and in shift mode

Results
-------

On Top 09's final database (``7_vt`` on ``6_eco``), in its build folder: the
post-stage checks (``make flat-timing``, ``make clock-report``,
``make top-scan-shift``, ``scripts/vt_mix.tcl``) and the whole
``signoff run signoff/txm.toml --record``, after the tile's own run in the
same folder.

==================================================  =====================  =====================
Figure                                              Top 08                 Top 09
==================================================  =====================  =====================
Sign-off slack: setup at SS                         +7.5 ps                +15.5 ps
Sign-off slack: hold, worst corner                  +0.3 ps (SS), +1.6 FF  +0.3 ps (SS), +1.6 FF
Whole ``signoff run`` of the top                    SIGNOFF PASS (29)      SIGNOFF PASS (29)
Power (workload) / cell area                        224.4 mW / 3,981.2     224.4 mW / 3,981.4
Flat func SS: worst setup                           -29.0 ps (scan_in[0])  +8.4 ps (register file)
Flat func SS: scan_in[0] into X tile 0              -29.0 ps               +10.1 ps
Flat func SS: register clock group                  -5.9 ps                +8.4 ps (write_data[29])
Flat func SS: loop to X7 / X6                       +110.1 / +126.4 ps     +100.7 / +116.9 ps
Flat func SS: loop to Y7 / Y6                       +126.5 / +132.3 ps     +126.5 / +132.3 ps
Flat func FF: worst hold                            +2.0 ps                +2.0 ps
Flat shift SS / FF                                  pass / pass            pass / pass
Clock report SS: spread, with register clock        84.2 ps                84.2 ps
Clock report SS: latest core register               574.9 ps               574.9 ps (limit 600)
Clock report SS: port registers, farthest           25.5 ps, 2 beyond 25   21.5 ps, PASS
Clock report FF: spread / port registers, farthest  91.5 / 21.5 ps, PASS   91.4 / 21.5 ps, PASS
Top Vt mix (SLVT at most 28%, RVT at least 30%)     SLVT 0.3%, RVT 37.9%   SLVT 0.3%, RVT 37.8%
Scan shift of the eight chains                      pass                   pass (7 x 4,721, 4,720)
==================================================  =====================  =====================

The whole sign-off run (``signoff run signoff/txm.toml --record``, -j 8,
2,024 s; the tile's own run in the same folder before it, SIGNOFF PASS, 27
passed)::

    PASS  electrical   13 of 13 items passed, 458 s
    PASS  slack        36 of 36 items passed, 459 s
    PASS  lvs          7 of 7 items passed, 509 s
    PASS  power        3 of 3 items passed, 556 s
    PASS  clocks       13 of 13 items passed, 988 s
    PASS  ir           2 of 2 items passed, 1131 s
    PASS  drc          3 of 3 items passed, 2008 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=3981.4 ... power_mw=224.4 ... setup_slack_ns=0.015492 hold_slack_ns=0.00028
    SIGNOFF PASS txm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

    setup/func/SS  +15.5 ps  u_buffer.gen_pol[1].copy_read_bank_reg/QN to sym_data_y[32]_reg/D
    hold/func/SS   +0.3 ps   u_buffer.beat[390]_reg/QN to training_y[198]_reg/SI (clk to the register clock)
    hold/func/FF   +1.6 ps   gen_x[1].u_tile/samp_q[52] to dac_data[916]_reg/D
    setup/func/TT  +128.7 ps core_rst_n to u_regfile.write_data[29]_reg/D

Its figures are in ``runs/signoff.csv``. Flat timing at SS in func mode
(``build/hier/flat_func_slow.rpt``)::

    quadrant offset to x7        100.7     252.5  gen_x[0].u_tile/qsum_out[0]_reg/QN -> gen_x[7].u_tile/u_mapper.offset[1]_reg/D
    Whole design, worst            8.4       0.3
    Whole design, TNS              0.0       0.0
    FLATTIMING PASS: func slow, worst setup 8.4 ps, worst hold 0.3 ps
    gen_x[0].u_tile/u_exchange.previous[0]_reg/SI   1428.25 1418.13   10.13 (MET)
    u_regfile.write_data[29]_reg/D                   2433.71 2425.29    8.41 (MET)

The clock report (``build/hier/clock_slow.rpt``, ``clock_fast.rpt``)::

    SS  port registers  3612  502.6  514.9  536.4  33.7     (Top 08: max 540.4)
    SS  CLOCKTREE PASS: slow, insertion 490.6 to 574.9 ps
    FF  port registers  3612  314.7  336.2  345.2  30.5
    FF  CLOCKTREE PASS: fast, insertion 282.5 to 373.9 ps

How the gaps compare with flat timing, on the final extraction: with them,
the Vt stage read the inputs of clk at +5.7 ps (``write_data[29]``) and the
tiles' scan inputs at +12.6 ps at worst (X tile 1); flat timing reads +8.4
ps and +10.1 ps (X tile 0). The 30 ps on the inputs is within 3 ps of the
reference's 27.2 ps; on X tile 0's scan input the view's gap came out at
least 2.5 ps above the 40 ps used, which the repair's 5 ps margin covered.

The layout picture of ``7_vt``: ``runs/img/top-09.png`` (written by
``scripts/layout_png.sh``).

A clean build of the same flow (trial, stopped)
-----------------------------------------------

After the record above, commit 829ba6e was cloned into an empty folder and
``make signoff`` started, to see whether one command rebuilds what Top 09
shows. It was stopped by hand after 2 h 16 min, in the ECO's second round, to land
within the session. What it showed:

- ``tile-flow`` (1,391 s), ``tile-signoff`` (``signoff run --release``:
  SIGNOFF PASS, 27 passed, 272 s), ``tile-vt-mix``, ``tile-scan-shift``
  (72 s) pass; the tile's ``8_vt.odb`` equals Tile 07's byte for byte.
- The top's synthesis netlist equals Top 07's byte for byte, and every
  figure of its global placement log is the same; detailed placement came
  out apart: total displacement 37,085.1 um against 37,082.4 um, 3,433
  cells mirrored against 3,434. Top 07's floorplan had read the tile's LEF by
  an absolute path of its own build folder, the only difference in the
  floorplan logs. Run twice in the trial's context, the placement stage gave
  the same database both times. The tree stage's figures equal Top 08's
  (group means west 499.5, east 496.8, channel 498.6, X tiles 492.6, Y tiles
  489.1 ps; 40 delay buffers; core mean 497.6 ps).
- The route stage (2,995 s) ended with one marker, a metal spacing on M5 at
  Y tile 0's pin ``samples[789]`` (Top 08: none); the ECO's second round
  routes the nets of a marker again.
- ECO sessions at SS and FF as in Top 08 (register clock 2 delay buffers,
  X tile 7's leaf 3, one port register moved; crossings' hold at SS -21.0
  to +6.4 ps, at FF -1.4 to +17.7 ps). First round: hold before -7.1 ps,
  X tile 7's loop +57.7 ps with the view's gap, no setup repair needed,
  675 delay cells, 1,644 nets routed, 0 markers after its detailed route
  (the route stage's marker cleared). Second round, on the first one's
  extraction: hold +4.6 ps, and X tile 7's loop -16.8 ps with the view's gap
  (Top 08's second round: +107.4 ps); its setup repair resized 2 cells for
  +0.6 ps, and the run was stopped in that round's route.

So a clean build does not give Top 09's database byte for byte: the top
diverges at detailed placement, and its closure depends on its own ECO. X
tile 7's loop, which the first round's route left at -16.8 ps with the
view's gap where Top 08's stood at +107.4 ps, is the margin to watch there.
That is what a release from a clean clone has to show.

What is left
------------

On this database both levels give SIGNOFF PASS in one build folder, and
flat timing (both modes, SS and FF), the clock report (SS and FF), the Vt
mix and the scan shift of the eight top chains pass. In the same folder,
``scripts/scan_shift.sh`` on the tile's ``8_vt`` gave ``SCANSHIFT PASS: 1
chain(s) of 2034 flops, 4132 shift cycles`` and ``scripts/vt_mix.tcl`` on it
``VTMIX PASS`` (SLVT 0.4%, RVT 83.9%). The four-state run reads the RTL and
runs in ``make ci``.

- The quadrant loop to X tile 7 reads +100.7 ps flat against Top 08's
  +110.1 ps: the Vt stage took it from 107.4 to 98.4 ps with the loops' gap
  (its margin is 20 ps).
- The gaps are figures read on Top 08, not derived in the stage: a top with
  another tree or another tile could need others. Flat timing stays the
  check.
- No release has been cut from this database; release 1.0 stays the
  reference build.

Hand-off views and Vt report on this database
---------------------------------------------

``make handoff`` wrote ``build/handoff`` from Top 09's ``7_vt`` in its
build folder (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, the
resolved SDC of both modes, the Vt table); they are not released, and the
released views stay release 1.0's. ``make vt-report`` on the same databases
(its ``runs/vt-report.rst`` stays release 1.0's in the repository; the
top's and the whole block's tables of this run)::

    Top's own cells              Before (6_eco)  After (7_vt)
    Cells                        26,482          26,482
    SLVT / LVT / RVT             0.7 / 99.2 / 0.1%   0.3 / 61.9 / 37.8%
    Leakage at TT (uW)           38.14           27.48
    Setup WNS at SS, func (ps)   +12.0           +15.5
    Hold WNS at FF, func (ps)    +1.6            +1.6

    Whole block                  7_eco + 6_eco   8_vt + 7_vt
    Cells                        459,842         459,842
    Leakage at TT (uW)           1,079.52        741.87
    Setup WNS at SS, func (ps)   -3.2            +1.4
