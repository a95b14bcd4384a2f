View 01: the tile's timing view against flat timing, and a build that repeats
==============================================================================

What the top reads across a tile's edge through the tile's timing view was
set beside flat timing on Top 09's final databases (``7_vt`` of the top,
``8_vt`` of the tile, their extractions; the databases of record of
``runs/top-09-ports.rst``), class by class. The causes of the difference
were traced on single paths, fixed in the view's generator
(``scripts/tile_views.tcl``), in the top's constraints and in flat timing's
port reference, and the comparison was run again on the same databases with
views rebuilt from the same tile. The same work found why three builds of
one flow gave three top placements.

Runs here are development runs in folders of their own, at one thread a
timing session; they are not a release build. The flow changes follow
release 1.1 (commits 5afa862 to 96ebc66) and have not yet been run as a
whole build.

The comparison
--------------

``scripts/view_compare.tcl`` reads one mode at one corner in one of two
ways: through the view (openroad, the top's database with the tile as its
Liberty, as sign-off reads the top) or flat (sta, both netlists and
extractions, the nets across tile pins joined). For each class of path
across a tile's edge it writes the worst setup and hold slack:
the quadrant loop into each of the sixteen tiles and into each
accumulator's state, the north and south wraps (both hops of the south
one), the neighbour exchange each way, symbols and coefficients into the
tiles, samples into the output strip, resets, and scan into and out of each
column. ``scripts/view_compare.py`` sets the readings side by side, setup at
SS and hold at SS and FF, and fails where a class parts by more than 5 ps
or is missing (``make view-compare``; 132 comparisons in func and shift).

Top 09's databases with the views that its build used (``write_timing_model``),
and flat timing with its own port reference, as the project read both until
now:

========================================  ==========================
Func mode                                 Over 5 ps
========================================  ==========================
All classes                               98 of 120
Worst setup, view minus flat              +59.9 ps (symbols to Y tiles)
Quadrant loops into tiles 0 to 7          +15.7 to +49.7 ps setup
Paths launched at a tile's output         +12 to +36 ps hold at SS
========================================  ==========================

So the view read nearly every path into a tile too well.

Causes, on the loop into X tile 7
---------------------------------

The worst loop path, from X tile 0's ``qsum_out[0]`` register through the
accumulator to X tile 7's ``u_mapper.offset[1]`` register, read +138.4 ps
through the view and +100.7 ps flat at SS (37.7 ps). Point by point:

- Capture, 28.6 ps. The view's setup arc at ``qoff_in[1]`` was one number,
  -116.9 ps, taken at the slew that the tile's constraints give an input (a
  BUFx4 driver, 25 ps). In the top the accumulator's wire reaches the pin at
  122.8 ps, and the tile's input buffer is that much slower. The same check
  taken at 122 ps gives -89.5 ps.
- Clock pin slew, about 5 ps in each tile. The view was written with no
  slew at the clock pin; the top's leaf buffers give 14 ps, which slows the
  tile's first clock buffer from 16.9 to 21.8 ps. It cancels between two
  tiles and not between a tile and a top register.
- Launch, 8.4 ps. ``write_timing_model`` states an output as its last
  driver's table after the arrival at that driver's input: it drops the
  driver's wire to the pin (4.1 ps at 30 fF on ``qsum_out[0]``), and it
  carries the tile's own 5% derate, which the top's derate then multiplies
  again (1.05 twice). The two nearly cancel on this pin: the old arc gives
  288.98 ps at 23 fF, the nominal path 290.2 ps.
- Insertion. The tile's own report gives 210.4 ps because its constraints
  drive the clock pin with a BUFx4 (20.8 ps of driver and 44.8 ps of slew).
  Characterized at the top's 12 ps, the registers' mean arrival behind the
  pin is 186.5 ps at SS; the top's tree took 181.0 ps, a figure measured in
  release 1.0.
- The single late arc. A view has one clock-to-output arc per pin, and the
  early path is 16 to 25 ps (SS; 11.6 at FF) shorter than the late one,
  mostly because the kit's input capacitances are ranges and the early path
  takes their low ends. The top's 9% early derate on the tile stood in for
  it; at the samples into the output strip the view read hold 14 to 20 ps
  better than flat.
- OCV on the tile's inner tree: both readings derate the inner trees of the
  launching and capturing tiles in full (different tiles share no inner
  path), so this gave no difference.

Fixes
-----

- ``scripts/tile_views.tcl`` characterizes the view from the tile's own
  timing, one corner a session, with plain port delays of 0 and no
  uncertainty: setup and hold at each input over the clock pin's slew (4 to
  100 ps) and the input's slew (5 to 280 ps), with the tile's derates, since
  the top derates no check; clock to each output over the clock pin's slew
  and the load (2 to 160 fF) at nominal delay, since the top derates the
  arc as a cell's; the late and the early path as two arcs, which
  complementary conditions on ``scan_in`` keep apart (two plain arcs between
  the same pins are read as one; the condition names no dependence of the
  delay on ``scan_in``); the clock tree paths over the clock slew; a clamp
  row at 5,000 ps, since the top's bare clock net before its tree gave the
  pin a slew that extrapolated the first version's clock tree path to
  1,039 ps; and each input's capacitance as its whole net inside the tile.
  The registers' mean arrival behind the clock pin goes to
  ``txm_tile_ss.insertion``, which the top's tree and the ECO's clock
  balance now read at each tile pin's slew (``tile_pin_insertion``) in
  place of 181.0 ps. Each view takes about 35 s.
- The top's constraints drop the 9% early derate on the tile: its arcs are
  at nominal delay and take the 5% derates as any cell does.
- Flat timing's port budgets. The constraints count each budget from the
  register nearest the mean clock arrival of the registers that a session
  sees. Sign-off and the top's sessions see the top's own registers (the
  tiles and SRAMs are macros); flat timing saw every tile register as well
  and chose one 27.2 ps later at SS. ``scripts/flat_reference.tcl`` makes a
  flat session rank the top's own registers by the same rule; both
  readings now name the same register (``dac_data[1711]_reg`` at SS,
  ``dac_data[559]_reg`` at FF in func mode on Top 09).
- The ECO and the Vt stage time the boundary through the view as it now
  stands: ``loop_gap.tcl`` and ``input_gap.tcl``, with their fixed 40 and
  30 ps, are gone; ``flow/top/boundary.tcl`` keeps only the reports.

With these views, on the same databases:

===========================  ==================  ==================
Comparisons over 5 ps        write_timing_model  characterized
===========================  ==================  ==================
func, setup at SS            38 of 40            7 of 40
func, hold at SS             32 of 40            1 of 40
func, hold at FF             28 of 40            1 of 40
shift, setup at SS, hold     not run             0 of 12
===========================  ==================  ==================

The nine that remain (``build/hier/view_compare.rpt`` of the run):

==================================================  ==========  ==========  ==========
Class, check                                        View (ps)   Flat (ps)   Difference
==================================================  ==========  ==========  ==========
quadrant offset to x2 .. x7, setup SS               122.0 ..    116.9 ..    +5.1 to +5.9
                                                    322.8       316.9
south wrap x, tile 7 to register, setup SS          486.0       478.2       +7.8
south wrap y, tile 7 to register, hold SS           157.6       165.5       -7.9
south wrap y, tile 7 to register, hold FF           105.2       111.7       -6.5
==================================================  ==========  ==========  ==========

On release 1.1's final databases (``runs/release-1.1.rst``), func mode at
SS and FF, the same check fails with the views that the release used (76 of
120 comparisons over 5 ps, loop into X tile 0 +49.4 ps), as the project
read them with the release's constraints; with views characterized from the
same tile, 5 of 120 remain, all on the wraps: south wrap from X and Y tile
7 to the wrap register, setup +11.2 and +14.5 ps, hold -8.3 ps (SS) and
-6.9 ps (FF); north wrap Y, hold -5.6 ps at FF.

Cause: each of these leaves a tile on a long wire that the top buffers only
after a long stretch (the ``wire6770`` and ``wire6710`` stages take 120 to
140 ps). Flat, the far capacitance of such a net charges through the tile's
own wire between its last driver and the pin as well (0.11 kOhm more in the
driver's pi model on ``qsum_out[0]``; 217.5 against 207.1 ps of slew at the
next buffer); through the view that resistance is inside the arc, which the
top reads at the effective capacitance of the near end (5.4 fF of 35.5).
The view alone cannot carry it, since it depends on the top's net. Not yet
fixed; the next step is to place each such output's driver at its pin in
the tile, which takes a tile build. The check fails until then, and stays
in as a listed miss.

Loops at the top's stages
-------------------------

The quadrant loops into the last two tiles of each column, through the view
(``flow/top/boundary.tcl``), at placement (estimated wires, ideal clocks)
and after the tree (estimated, propagated):

========================================  ===========  ===========  ===========  ===========
Build, stage                              X6 (ps)      X7 (ps)      Y6 (ps)      Y7 (ps)
========================================  ===========  ===========  ===========  ===========
Release 1.1 build, old views, placement   +200.4       +119.4       +249.6       +193.5
Release 1.1 build, old views, tree        +144.4       +75.7        +193.8       +167.0
New views (96ebc66), placement         +149.3       +79.4        +200.0       +154.6
New views (96ebc66), tree              +106.7       +49.2        +157.6       +141.3
========================================  ===========  ===========  ===========  ===========

The run of the new flow (``make top-cts`` at 6 threads on Top 09's tile,
views rebuilt) reads the loops about 40 ps tighter than the old views did, as
flat timing reads them; setup after the tree stage is -2.3 ps at SS (old
views: +6.8 ps), hold at SS -1.3 ps before the route, as before. The route
and the ECO of this flow have not been run yet.

A build that repeats
--------------------

Three builds of the same flow gave three top placements (total
displacement 37,082.4, 37,085.1 and 37,083.3 um). Two copies of the
repository in two folders of this machine, one with a much longer path,
ran the top's floorplan, power grid and placement stages from the same
synthesis netlist and tile views at 6 threads, and each stage's database
was written out as DEF and compared:

- Before the fix, the floorplan's DEFs already differed, in the member
  order of the placement fences (``wrap_x`` and others); global placement
  put every cell where the other did, and the detailed placement parted
  (a DEF diff of 8,240 lines).
- The order came from ``lsort -unique`` on lists of object handles in
  ``registers_driving`` and the floorplan's fences: a handle's text holds
  the object's address, which shifts with the length of every path and
  variable that a session reads. ``sorted_by_name`` (``flow/common.tcl``)
  now orders such lists by name; the one other such sort, of nets in
  ``flow/vt_swap.tcl``, also goes through it.
- After the fix the two folders gave the same DEF at every stage from the
  floorplan through the tree and the three hold and setup repairs
  (``2_1_floorplan`` to ``4_cts``), at 6 threads and again at the flow's 8
  threads with the new views, and the same logs once the folder's path
  and the lines of run time and memory are masked (total displacement
  37,086.4 um and 3,434 cells mirrored in both; the new flow's own build
  folder gave the same figures at 6 threads).

Not run yet: the route, the ECO and the Vt stage twice. Each route takes
about 45 minutes and 19 GB, and none ran beside the release build's own.
