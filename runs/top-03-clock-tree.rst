Top 03: the top's clock tree and the first detailed route
========================================================

The first tree came from the stock tree builder (``clock_tree_synthesis`` with
sink clustering) on the placed top of Top 02, with the routed tile's views
(insertion 168 to 212 ps at SS in the view). Arrivals at SS, func mode,
placement parasitics:

==============================  =====================
Group                           min / mean / max (ps)
==============================  =====================
Tile clock pins                 221 / 282 / 328
Logic strip registers           391 / 445 / 512
Output strip registers          416 / 462 / 507
Channel registers               428 / 477 / 523
==============================  =====================

The builder puts the sixteen tile pins on a macro tree of their own and
clusters them four at a time over up to 168 um, so tiles 3 and 4 got their
clock 107 ps before tiles 0, 1, 6 and 7. Tile-to-tile paths of the quadrant
loop run between exactly those rows. The register tree spread 133 ps, because
its H-tree branch points fall on the tiles and are legalized into channels up
to 40 um away. A run with ``-macro_clustering_size 1`` was worse (tile pins 218
to 405 ps), and so was one tree per strip given with ``-clk_nets`` (the output
strip alone spread 84 to 122 ps).

Fix: ``flow/top/cts.tcl`` builds the core tree itself. Registers split into the
logic strip, the output strip and the channels, and each group and each tile
column gets a balanced binary tree: sinks are split at the median of the
longer side until a leaf holds 24 (logic strip), 50 (output strip), 8
(channels) or 1 (tiles) sinks, a leaf buffer sits at its sinks' centroid, and
every branch buffer midway between its two children, so both wires below it
are equally long. The groups are then balanced at SS with delay buffers ahead
of the early groups, counting the tile's own mean insertion (213.8 ps), and the
divider and clock mux take the net whose arrival brings the register clock
flops to the core mean. The SRAM clock pins join the nearest leaf of the logic
strip. The register clock tree below the mux is left to the tree builder,
given only its nets.

Other findings of this run:

- With both corners loaded in one session, the register clock's latency mixed
  them: the session read a setup WNS of -95 ps where a session of either
  corner alone read +15.5 ps. The tree is now built at SS alone, and hold is
  repaired at FF in sessions of their own (``flow/top/repair.tcl``).
- The divider register sat on a chain, and its successor on the register clock
  missed hold by 175 ps, which no buffer count repaired (7,150 buffers, then
  RSZ-0060). It is now off the chains, with its scan input fed from its own
  output.
- With plain buffers, hold repair at FF placed 13,586 buffers for 3,379
  endpoints. With the kit's delay cells freed for that step it placed 4,573.
  The endpoints are the Y tiles' samples into the output registers (1,536 at
  -26 ps), the stream inputs (496 at up to -84 ps against the mean-arrival
  budget), the training tables into the framers (506 at up to -90 ps) and the
  SRAM write data (479 at up to -25 ps).
- Detailed routing stopped with ``DRT-0255`` (no path to a pin) on the read
  data of the two SRAMs turned by R180. Their pins are M4 stubs 24 nm tall, and
  R180 put them half an M4 pitch off the tracks. The Y pair now moves up by
  24 nm, and ``scripts/check_floorplan_top.tcl`` faults any SRAM pin off the M4
  tracks. It reported 523 such pins on each of the two SRAMs of this run.

Group arrivals after the first built tree (SS and FF, ps, mean; channel
and logic strip with their extremes):

=================  ===================  ===================
Group              SS                   FF
=================  ===================  ===================
Logic strip        536 (527 to 594)     332 (up to 381)
Output strip       528                  345
Channels           519 (497 to 565)     330 (311 to 371)
Tiles, with own    521                  332
Register clock     515                  292
SRAM clock pins    547                  338
=================  ===================  ===================

The logic strip's late registers were reset copies at the strip's ends, 20 um
or more from their leaf. The next run moves such registers to the nearest
leaf of their group, and gives tile 7 of each column one delay buffer of
useful skew for the quadrant loop, which had 15.5 ps at SS after this tree.
