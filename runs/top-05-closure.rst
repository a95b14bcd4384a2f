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
