Tyrone-TXM physical plan
========================

Tyrone-TXM is built as sixteen copies of one hardened tile (``txm_tile``) in two
columns, with the frame buffer, framers, accumulators, register file and output
registers of the top (``txm``) around them. This note gives the floorplan, the
clocking, the power grid and the budgets between the levels, with the sizes
derived from the first synthesis. Behaviour and ports are in *Tyrone-TXM
specification* and *Tyrone-TXM interface*.

Tile
----

The tile holds the synthesized cells, with scan flops, at 58% of its core. Taps,
port buffers and repair add about two points by the end of placement.

================================  =====================================
Item                              Value
================================  =====================================
Cells at synthesis (19 taps)      24,891, of which 2,033 flops
Cell area at synthesis            3,120 um2, 3,254 um2 with scan flops
Die                               95.04 x 60.48 um
Core margin                       0.54 um on every side
Rows                              2 x 110 rows of 0.27 um
Routing layers                    M1 to M5, signals and supply
================================  =====================================

The tile's shape is set by the top's outline, which must be about twice as tall
as it is wide. Eight tiles stack in each column, and the strips beside the
columns add 75.84 um to the width, so a tile of the first plan's shape (about
1.2 to 1, built as 83.52 x 69.12 um until release 1.2) gave a top 2.47 times
as tall as wide. The height is therefore fixed at 110 row pairs, 60.48 um, so
that a tile and a row channel stack at twelve landing pitches (69.12 um), and
the width is the largest multiple of 0.96 um that keeps the core at 58%
(95.04 um, 58.3%). A tile origin on the 0.96 um grid puts the tile's M5 straps
under the top's M8 straps at the same points in every copy. The die is
5,748 um2 against the 5,800 um2 goal. One row pair fewer would need a channel
of 3.42 um (the floorplan keeps at least 3.5 um) and one more would take the
top past 2.1 to 1.

Pins by edge:

- West (M4): ``clk``, resets, ``sym_*`` by lane from south to north,
  ``qsum_out``, ``qoff_in``, ``coef_*``, ``last_tile``, ``scan_in`` and
  ``scan_en``.
- East (M4): ``samp_i`` and ``samp_q`` in sample order from south to north,
  ``scan_out``.
- North and south (M5): ``north_in``, ``north_out``, ``south_in`` and
  ``south_out``. Bit ``b`` of ``north_out`` lies at the same x as bit ``b`` of
  ``south_in``, and ``north_in`` likewise over ``south_out``, so stacked tiles
  join by straight wires across the channel.

==============  ======  ================  ==========================
Edge            Pins    Along the edge    Mean spacing
==============  ======  ================  ==========================
West (M4)       76      57.40 um          0.77 um (83.52 x 69.12: 0.88)
East (M4)       193     57.40 um          0.30 um (0.34)
North, south    30      91.96 um          3.2 um (2.8)
==============  ======  ================  ==========================

The wider tile moves the datapath's west-to-east spread up by 14%: at global
route M4 carries 26.9% of its tracks against 20.4% at the first shape, M2
64.6% against 61.0%, and no layer overflows (record Tile 08).

Power grid. M1 and M2 rails follow the rows and join M5 straps of 0.12 um at a
pitch of 5.76 um (VDD centred 1.452 um from the tile origin, VSS one width and
spacing later). The M5 straps are the tile's supply pins. 5.76 um is a multiple
of the M5, M7 and M9 track pitches, so every M8 strap of the top lands on a tile
strap of its net at every 5.76 um. The tile's own IR run is fed only at those
landing points: 17 straps of each net, with 187 VDD and 170 VSS landings.

Top
---

From west to east the top has these strips.

=====================  ==========  ===============================================
Strip                  Width (um)  Contents
=====================  ==========  ===============================================
SRAMs                  33.25       four ``fakeram7_256x256`` (33.25 x 84 um), two
                                   below and two above a gap at mid-height
Logic strip            25.31       input register, buffer control, framers beside
                                   their SRAMs, register file, divider, X
                                   accumulator at mid-height
X column               95.04       tiles X0 (south) to X7
Column channel         4.80        Y accumulator at mid-height, facing the Y
                                   tiles' west pins
Y column               95.04       tiles Y0 (south) to Y7
Output strip           12.48       output registers by row
=====================  ==========  ===============================================

Rows of tiles are 8.64 um apart, at a pitch of 69.12 um. The column channel and the row channels hold
the top's repeaters, and the floorplan check fails if any of them is more than
half full after placement.

The SRAM pairs sit against a 24 um gap at mid-height (y 264.00 to 288.00 um),
X below and Y above, so that the buffer control between them and the framers
beside them are close to all four. The X pair is mirrored and the Y pair turned
by 180 degrees, so both face east with their control pins towards the gap.
The two SRAMs of a pair stand 0.48 um apart, since a pin at the foot of one
lies within M4 spacing of the other's obstruction when they abut, and the Y
pair sits 24 nm higher than the gap's edge, so that its pins, turned by R180,
land on the M4 tracks. The
clock, the resets, ``reg_phase``, the scan ports and the AXI4-Lite port enter on
the west edge in that gap, at two M6 tracks per pin. The stream pins are on M6 over the
SRAMs. Each row's 384 sample pins leave on the east edge at that row's height.
The outline follows from the tile: eight tiles at a pitch of 69.12 um (12
landing pitches) and 3.84 um margins give a height of 552.00 um, and the strips
give a width of 265.92 um, so the top is 2.08 times as tall as it is wide
(146,788 um2 against the 148,000 um2 goal). The SRAMs take 337 um of the
west edge and the gap between them 24 um. Release 1.3 (a4ddfb1,
``runs/release-1.3.rst``) is built at this outline and measures it so: the
floorplan check reads 2.08 to 1 on its placed top.

Signals route on M1 to M7. Over the tiles the top routes east-west on M6 and
north-south on M7, and its repeaters sit in the channels and strips, since
nothing of the top can be placed inside a tile. The west column's samples cross
the east column on M6 and M7. Clock nets keep to M4 to M7, and the global
router assigns long nets to the low-resistance layers (``-resistance_aware``),
because the column channel is otherwise filled on M3, which has three times the
resistance of M7.

Power grid. M8 straps at 5.76 um and M9 straps at 11.52 um cover the die, with
via stacks to the top's own rails, to the tiles' M5 straps and to M5 straps over
each SRAM that join its M4 pins. The M9 straps are the block's supply pins.

Budgets between the levels
--------------------------

Every tile port is registered inside the tile, next to its pin. The tile's port
budgets leave most of the cycle to the top, where the long wires are.

=====================================  =========  ==================================
Tile ports                             Outside    Path at the top
=====================================  =========  ==================================
``sym_*``, ``coef_*``                  600 ps     framer or bus register to tile
``qsum_out`` and ``qoff_in``           850 ps     accumulator loop, both ways
``north_out`` to ``south_in``          800 ps     neighbour, or the wraps, and held at least 20 ps
``samp_i``, ``samp_q``                 700 ps     tile to the output strip, and held at least 45 ps
resets, ``last_tile``                  500 ps     reset copies beside each tile
=====================================  =========  ==================================

- Neighbour links. The exchange registers sit along the north and south
  edges on long leaf wires, so they are clocked early against the tile's mean
  at SS and late at FF, and in the 95 um wide tile the neighbour inputs' window
  closed between the 800 ps budget and a hold budget of 0 ps (``previous[0]``:
  18.1 ps of setup at SS and -8.0 ps of hold at FF after the first route, record
  Tile 08). The neighbour outputs change at least 64 ps after the mean at FF,
  since their registers and drivers sit at the pins, so the link's hold budget
  is split: the outputs must change no earlier than 20 ps after the mean, and
  the inputs take them to arrive no earlier.
- Quadrant loop. Of the 970 ps left after uncertainty, the tile takes about
  150 ps at each end (clock to output and port buffer, input buffer and setup).
  Driving the routed top's 30 fF, the ``qsum_out`` end needs its register in
  SLVT to stay within it.
  About 670 ps remain for the top's prefix logic and the wire to the farthest
  tile and back. Tile 7's ``qsum_out`` pins lie 219 um above the accumulators'
  mid-height (235 um in the 2.47 to 1 outline), so about 440 um there and back.
- North-going wrap. Tile 0's mapped register to tile 7's window register is
  about 545 um of wire on M7 along the column pin to pin (593 um before), with
  repeaters in the channels. It has the same 800 ps at each end as a neighbour
  link.
- South-going wrap. The wrap register at mid-column splits it into two hops
  of about 270 um.

The tile's output drivers are sized for the routed top's loads, one figure for
each side from the worst extracted net of Top 04, rounded up: 45 fF on the
samples, 30 fF on ``qsum_out``, 20 fF on the neighbour outputs and 10 fF on
``scan_out``. An X tile's samples cross the Y column on M6 and M7, where the top
has no room for a repeater, so the tile's own driver carries the whole
crossing. From an X tile's east edge to the output strip is 100.9 um in this
outline (89.4 um at 2.47 to 1). In release 1.2's extraction the X samples'
worst net was 41.0 fF, and they carried 20.8 fF more than the Y samples at the
median, 0.236 fF per um of crossing, so the 11.5 um more come to about 43.7 fF,
still under the 45 fF that the tile is built for. The shorter column takes
about 16 um off each end of the quadrant loop and the wraps, so their loads
stay within 30 and 20 fF as before, or fall (the wraps' nets carried 26.9 to
32.8 fF in release 1.2 and are timed through the tile's view at their own
load).

Clocking
--------

The clock enters on the west edge at mid-height. Every core register of the
hierarchy, the tiles' included, must lie within 100 ps of the others, no more
than 600 ps from the pin, and the register clock's flops no more than 700 ps.
We planned about 150 ps inside the tile and 300 to 350 ps in the top. The
tile's built tree gives about 200 ps at SS (202.8 ps at 12 ps of pin slew in
the 95.04 um wide tile, 187.4 ps in the first shape), because the tree builder
balances its 22 gated branches with delay buffers ahead of the ungated flops,
which leaves about 400 ps for the top's tree.

The top's core tree is built by ``flow/top/cts.tcl`` rather than by the tree
builder, whose macro tree clocked tiles 3 and 4 about 107 ps before tiles 0, 1,
6 and 7 and whose register tree spread 133 ps (record Top 03). The registers
fall into three groups by place, and each group and each tile column gets a
balanced binary tree:

=====================  ========  ===========  ==================================
Group                  Sinks     Leaf size    Where the tree stands
=====================  ========  ===========  ==================================
Logic strip            1,240     24           in the strip, 34 to 57 um
Output strip           3,073     50           in the strip along the east edge
Channels               60        8            row channels and column channel
X tiles, Y tiles       8 each    1            beside each column's clock pins
=====================  ========  ===========  ==================================

Sinks are split at the median of the longer side of their spread until a leaf
holds its share, so every leaf of a group lies at the same depth. A leaf buffer
(BUFx12f) sits at its registers' centroid and each branch buffer (BUFx16f)
midway between its two children, so that the two wires below it have the same
length. A register more than 5 um nearer to another leaf of its group moves to
it. The root buffer stands beside the clock pin, and a repeater in the column
channel at mid-height feeds the output strip, the channels and the Y column.

The groups are balanced at SS by delay buffers ahead of their subtrees, counting
for each tile clock pin the tile's mean insertion at that pin's slew, as the
tile's view states it (202.8 ps at 12 ps of slew for the tile of Tile 08;
release 1.1 and earlier counted a fixed 181.0 ps, read in release 1.0's
tiles), until all means lie within 12 ps. The
SRAM clock pins join the nearest leaf of the logic strip, so they arrive with
the core registers. The divider's clock gate and the scan clock mux hang on a tap
buffer of their own between them, whose input takes the net of the core tree
(within 60 um) that, through the buffer and its wire, brings the register
clock's flops nearest the core mean, about 160 ps from the pin; the tree
builder builds the register clock's own tree below the mux. With the tap
buffer, an edit of the register clock in the ECO changes only that buffer's
short net, never a net of the core tree (Top 07, design review row 30). Tile 7 of the X column gets one
more delay buffer (about 15 ps) and tile 7 of the Y column two, as useful skew
for the quadrant loop, whose worst path runs from tile 0 to tile 7.

The registers on port paths (stream input, ``s_axis_tready``, ``reg_phase``,
output strip, ``dac_valid``) sit in the logic strip and output strip groups,
whose means are balanced to each other, with the plan's target of 25 ps around
their mean. ``scripts/clock_tree_report.tcl`` reads every register clock pin of
the hierarchy flat and holds the tree to these figures.

The tree is balanced on placement estimates, and the routed wires shift the
groups. On the routed top of record Top 04 the output strip came 30 ps later
than estimated, because the trunk that crosses the tiles and the strip's
branches routed slower than the estimate's M5 and M6, and the logic strip 10 to
20 ps earlier. Global route read the strip 5 ps early, so it cannot judge
this. The ECO stage (``flow/top/eco.tcl``) therefore reads the group means from
the extraction at SS and takes out or adds delay buffers at the subtree end of
each chain, where only short nets lose their extraction, before it repairs
slew and hold. Registers and tree buffers are locked while hold repair
legalizes its delay cells, because in Top 04 reset copies moved up to 20 um
off their leaves and set the latest arrivals (587 ps).

The ECO also weighs the fast corner: the two strips' cells and wires differ
(the output strip's clock crosses the column channel on long wires, the logic
strip's passes more delay buffers), so their port registers lay 6.5 ps apart at
SS and 23.7 ps at FF on Top 08's routed top. A session at FF reads both strips'
port registers first, and the balance at SS takes the strip moves, within one
delay buffer of the target, that bring them nearest at the worse corner. The
register clock takes the delay buffers that bring its own mean to the balance
target, and a port register still more than 20 ps from the port mean moves to a
nearer leaf of its group. The incremental global route of the ECO has no
resistance-aware layer assignment, and in Top 07 it put the X tiles' subtree
root net (305 um) and a channel leaf net on M5 and M3, where the route stage had
kept them on M7: clock nets over 20 um that the ECO routes go on M6 and M7, and
signal nets over 60 um on M4 to M7.

IR drop
-------

The 3% static limit per rail is split as 1% inside the tile and 2% in the top,
with each SRAM taken at 5 mW. The tile's share includes the drop along its M5
straps between the top's landings.

Vt recovery
-----------

Both levels are closed with LVT and SLVT cells and then recovered on the routed
database, where a cell moves only to a flavor of the same footprint and pin
shapes, so no wire changes (``flow/vt_swap.tcl``). Cells move to RVT in batches
ordered by setup slack, and a batch's cells on any path that falls under its
floor go back. The tile keeps 20 ps of setup and 6 ps of hold on every path a
swap touches, because each swap moves all sixteen copies and flat timing reads
the tile's hold a few ps worse than the tile alone. Clock cells and registers
keep their flavor in the recovery at both levels, since a register's clock pin
moves the mean arrival that the port budgets count from. A path still under
its target afterwards takes SLVT cells along it, in the tile its launching
register too, which a few registers do not move the mean for.

=======  ======================  ======================  ==================
Level    Before (SLVT / RVT)     After (SLVT / RVT)      Record
=======  ======================  ======================  ==================
Tile     1.4% / 0.1%             0.4% / 83.8%            Tile 06
Top      0.6% / 0.1%             0.4% / 37.1%            Top 04
Tile     not read                0.4% / 84.4%            release 1.3
Top      not read                0.3% / 38.0%            release 1.3
=======  ======================  ======================  ==================
