Top 05: closure round on supply, clock balance, loads and scan order
====================================================================

Top 04 left the top's sign-off open on equivalence, the supply grid, hold,
slew and clock slew. This round fixed each at its cause and rebuilt the tile
and the top from the RTL. Every run used 8 threads for the top and 6 for the
tile.

Causes and fixes
----------------

- Supply. The first row of the core lay on the die's south edge, its VSS rail
  half outside the die, and pdngen gave it no via. The core now starts one row
  up. ``scripts/check_floorplan_top.tcl`` faults any rail piece that reaches no
  via of its net. On the Top 04 database it reports::

      VSS rail on M2 from (0.000, -0.009) to (242.838, 0.009) reaches no via
      VSS rail on M1 from (0.000, -0.009) to (242.838, 0.009) reaches no via

- Clock. The tree is balanced on placement estimates. Walking the clock path
  of one register of each group on Top 04, placement estimate against
  extraction at SS:

  ==============================  ===========  ===========  =================
  Sink                            Estimate     Extracted    Where it differs
  ==============================  ===========  ===========  =================
  ``dac_data[1387]_reg`` (east)   541.8 ps     559.9 ps     trunk +10.5, subtree +8
  ``u_buffer.beat[202]_reg``      541.6 ps     519.4 ps     subtree -22
  ``u_reset...core_n_reg``        606.5 ps     586.9 ps     register 20 um off its leaf
  ==============================  ===========  ===========  =================

  Global route (``estimate_parasitics -global_routing``) read the group means
  as west 546.9, east 523.2, channel 535.2, X tiles 514.5 and Y tiles 508.8 ps,
  and the extraction as 529.1, 558.5, 542.6, 511.4 and 516.1 ps. The output
  strip moves the other way at global route, so the groups are balanced in
  the ECO stage on the extraction: delay buffers come out of or go into the
  chain in front of each group, at its subtree end, where only short nets
  lose their extraction. Registers and tree buffers are locked while hold
  repair legalizes its delay cells.
- Loads. The tile's output loads are set by side from Top 04's worst extracted
  nets: samples up to 40.8 fF (X tiles), ``qsum_out`` 27.2 fF, neighbour
  outputs 18.6 fF. The constraints give 45, 30, 20 and 10 fF (``scan_out``).
- Scan order. The RTL links each row's chain through X tile ``j`` and Y tile
  ``j``; the stitch adds the top's own flops behind Y tile ``j``.
- Abstract and flat timing. The flat run read the nets that cross a tile pin
  without wires (4,465 drivers partly annotated), and the tile's view holds
  its late clock-to-output arc only. The flat run now joins the two
  extractions of each such net, and the top's constraints derate the tile's
  arcs by 9% early. With that, Top 04 reads the Y loop to tile 7 at -20.7 ps
  and tile-to-output hold at -36.4 ps (SS) and -55.7 ps (FF), so Y tile 7
  takes a second delay buffer of useful skew and the tile holds its samples at
  least 45 ps past its mean clock.

Tile runs
---------

=====================  ==========  ==============================================
Tile build             Result      Why it was replaced
=====================  ==========  ==============================================
loads, 850 ps          failed      Vt stage: ``qsum_out`` -0.33 ps at SS, no
                                   logic cell left to speed up
loads, 845 ps          sign-off    sdc: ``qsum_out`` budget under the tile's
                       FAIL        port limit of 0.85 ns (26 passed)
850 ps, -60 ps hold    failed      Vt stage: hold -7.4 ps at FF on the sample
                                   ports, hold repair stopped 3.5 ps short
850 ps, -45 ps hold    see below
=====================  ==========  ==============================================

First top run
-------------

The first top run (on the tile with the 845 ps budget) routed in 55.5 min
(19.9 GB) with 0 violations and no overflow. Hold repair before routing
inserted 5,087 delay cells for 4,064 endpoints at FF, and its legalization
moved cells up to 80 um. The ECO stage then read::

    ECO: clock groups west 527.0, east 536.2, channel 537.3, x_tiles 518.2, y_tiles 540.6
    ECO: target 540.6 ps, delay buffers to move west 1 east 0 channel 0 x_tiles 1 y_tiles 0
    ECO: clock groups after west 542.3, east 536.2, channel 537.3, x_tiles 533.4, y_tiles 540.6

It cleared the tile-to-output misses but ended at -98.3 ps on register-clock
paths (``s_axil_arready_reg``, the register file's scan inputs), which only
its two-corner session shows. Those paths are now left out of the ECO's hold
repair. The run was stopped before its detailed route, since its tile was
replaced.

Second top run
--------------

The second run (commit e771152 for the ECO stage, on the tile of Tile 07)
went from the floorplan to ``7_vt`` with ``make top-vt``:

==============================  ===========  ==================================
Stage                           Time         Result
==============================  ===========  ==================================
Floorplan to tree and repairs   7 min        4,395 delay cells for hold at FF
                                             (5,087 in the first run), largest
                                             move 37.6 um
Global and detailed route       48 min       no overflow, 0 violations, 19.2 GB
ECO                             53 min       groups balanced, 1,513 cells, one
                                             violation left after 57 passes
Vt recovery and GDS             4 min        SLVT 0.7%, RVT 35.9%
==============================  ===========  ==================================

The ECO read the extracted groups and moved them as follows::

    ECO: clock groups west 518.2, east 550.2, channel 537.4, x_tiles 519.6, y_tiles 558.5
    ECO: target 558.5 ps, delay buffers to move west 3 east 1 channel 1 x_tiles 3 y_tiles 0
    ECO: clock groups after west 564.2, east 565.4, channel 551.5, x_tiles 565.5, y_tiles 558.5

The Y tiles, which have no delay buffer to give up, set the target, so every
other group was delayed and insertion rose. Its first route stopped two
minutes in on ``u_regfile.coef[119]_reg/SE`` (DRT-1231). The stage now frees
the nets within 2 um of such a pin and routes again, which got through.

The register clock's divider and mux hang on a net in the logic strip's chain
ahead of the delay buffers that the ECO added, so the register clock's flops
stayed at 490 ps at SS while the core moved to about 536 ps. That is the cause
of the largest misses left:

- Hold at FF, func mode: -19.0 ps at ``s_axis_tready_reg`` (from the register
  clock's domain) and -11.3 ps on tile samples into the output strip; in
  shift mode, where ``clk`` also clocks the register domain, up to -70 ps on
  the same paths (the flow's own reports of ``7_vt``).
- The clock report (``make clock-report`` on ``7_vt`` with the tile's
  ``8_vt``): the core registers spread 94.8 ps at SS and 88.1 ps at FF, under
  100, but with the register clock's flops 133.2 ps and 107.2 ps. The latest
  core register is a reset copy at 601.8 ps, over the 600 ps limit by 1.8 ps.

Flat timing of the final databases (``make flat-timing``, the nets across tile
pins joined, 0 drivers partly annotated) reads, in func mode:

==============================  ============  ============
Path                            SS setup/hold FF setup/hold
==============================  ============  ============
Quadrant loop to X7             -28.2 / +299  +249 / +173
Quadrant loop to Y7             +78.8 / +305  +361 / +184
North wrap X / Y                +314 / +292   +506 / +491
Tile X to output                +165 / +17.4  +580 / -10.5
Tile Y to output                +550 / +23.9  +763 / -0.1
Whole design                    -28.2 / +14.5 +164 / -19.0
==============================  ============  ============

The second skew buffer moved the Y loop from -20.7 to +78.8 ps, but the loop
to X7 now misses by 28.2 ps at SS, which the top's own timing with the tile's
view reads as met (+8.2 ps). The scan trace and shift of all eight chains on
``7_vt`` pass: seven chains of 4,721 flops and one of 4,720, 9,506 shift
cycles. The tile's own chain shifts clean on its ``8_vt`` (2,034 flops).

Next
----

- Move the register clock's tap with its group in the ECO, or choose it again
  there, so that the register domain stays at the core mean.
- Give the Y tiles' group a delay buffer to give up, so that the balance can
  pull the later groups in rather than push every other group out, and bring
  the reset copies in the channels nearer their leaves (601.8 ps).
- Find why flat timing reads the X loop 36 ps worse than the top with the
  tile's view, and add a skew buffer or move the X accumulator as the path
  shows.

Sign-off of the second run
--------------------------

``signoff run signoff/txm.toml --record -j 8`` on ``7_vt`` took 36 min and
ended::

    SIGNOFF FAIL txm (not signed off): 21 passed; failed: equiv, rtl, grid,
    routing, ir, lvs; open: slack, clocks, electrical

Equivalence, the RTL comparison, the grid, IR drop and LVS failed only on
their rows in ``signoff/pending``, which are gone: all five checks pass on the
rebuilt top. DRC passes. What is left:

- routing: one M3 spacing marker beside Y tile 5 (``samples[1310]``), the one
  violation that the ECO's route left.
- slack: setup -22.4 ps at SS on 11 endpoints (``core_rst_n`` into the register
  file), hold -19.0 ps at FF in func mode and -70.0 ps in shift mode from
  ``enable_reg`` to ``s_axis_tready_reg`` and the SRAMs' control, the register
  clock's tap as above. The Vt report reads setup -69.4 ps on ``6_eco`` and
  -22.4 ps on ``7_vt``, so the ECO's balance cost setup that the Vt stage's
  SLVT cells partly bought back.
- clocks: 7 register clock pins over 60 ps of slew at TT, worst 100.5 ps, at
  reset copies in the channels.
- electrical: 787 pins over 320 ps of slew at SS (worst 641 ps) and 41 over
  their capacitance limit, all on the ECO's hold delay cells, which it inserts
  after its slew repair.

Total power on the workload is 225.7 mW. The Vt report (``make vt-report``,
``runs/vt-report.rst``) gives the top's own cells 0.5% SLVT and 0.1% RVT
before and 0.7% SLVT and 35.9% RVT after, and TT leakage of 37.7 uW before and
28.6 uW after; for the whole block 1,079 uW before and 743 uW after.

Further next steps:

- Repair slew once more after the ECO's hold repair, with the delay cells'
  loads, and keep delay cells off long nets.
- Route the one net of the M3 marker again in the ECO.

The sign-off run read the tile's typical view as it stood from Tile 06, since
no stage of the top had asked for it; only its TT sessions used it. The view
was written again from Tile 07 afterwards, and the Vt stage now asks for it.

The hand-off views were written from ``7_vt`` and the tile's ``8_vt`` with
``make handoff`` (Liberty at SS, TT and FF, LEF, both modes' resolved
constraints, GDS, netlists, extractions). Its Vt table gives the tile 100 SLVT,
4,264 LVT and 22,721 RVT cells and the top 184, 17,354 and 9,825, as the Vt
report does.
