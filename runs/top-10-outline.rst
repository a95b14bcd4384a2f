Top 10: the top at 265.92 x 552.00 um
=====================================

The top was built from its synthesized netlist around the tile of Tile 08,
with ``make top-vt`` on 8 threads in the same build folder, from the
floorplan through the ECO and the Vt stage (commit 2177840 for the flow; the
floorplan's commit 302c942 is its parent). The floorplan script derives every
strip from the tile's size, so the outline follows from the tile: eight tiles
at a pitch of 69.12 um with 8.64 um channels and the strips of release 1.2
give 265.92 x 552.00 um, 2.08 times as tall as wide (release 1.2: 242.88 x
600.96 um, 2.47). Only the clock trunk's repeater had a fixed place, the
column channel's centre of the first outline (144.5 um), which is inside the
X column now; it takes the centre between the two columns' tiles (design
review row 50).

.. image:: img/top-10-place.png
   :height: 300

.. image:: img/top-10-congestion.png
   :height: 300

Left the placed top; right the route stage's first global route, drawn by
``scripts/congestion_map.tcl`` from the tree stage's database (each gcell's
fullest layer, white at 0%, yellow at 50%, red at 100% of the nominal tracks;
the router's own capacity differs per edge, and it reports no overflow). The
logic strip beside the SRAMs is the busiest region, as in release 1.2, and
the Y column carries the X tiles' samples on M6.

Floorplan and placement
-----------------------

``scripts/check_floorplan_top.tcl`` now holds the outline to 1.9 to 2.1; on
release 1.2's placed top it fails::

    Floorplan check failed:
      outline is 2.47 times as tall as wide, not about twice

On this one it passes: die 265.92 x 552.00 um, height 2.08 times the width;
SRAM gap 264.00 to 288.02 um; logic strip 25.31 um, column channel 4.80 um,
output strip 12.48 um; fullest channel 6% after placement (release 1.2: 7%).
Each output fence is 11.40 x 60.48 um (1,152 cells, a quarter of its area).
Each row's 385 east pins fit in 59.48 um of edge.

The boundary at each stage, through the tile's views at SS, func mode
(``scripts/loop_report.tcl``, which now also reads the wraps, the samples and
the port registers):

=============================  ============================  ============================
Stage                          Release 1.2                   Top 10
=============================  ============================  ============================
Placement, loops X6 X7 Y6 Y7   +137.1 +67.3 +188.3 +142.9    +188.4 +121.2 +230.3 +173.8
After the tree, loops          +93.4 +36.1 +144.7 +128.5     +149.3 +92.7 +189.7 +162.3
After the tree, north wraps    X +169.0, Y +161.2            X +237.7, Y +253.1
After the tree, samples        setup +611.6, hold +32.8      setup +610.5, hold +33.6
After the tree, port regs      36.7 ps from their mean       28.8 ps from their mean
After the tree, scan inputs    -6.6 (X tile 0)               -31.4 (X tile 0)
Global route, loops (stage)    X7 +20.7, +166.6 after        X7 +72.5, +193.0 after
                               43 long nets on M4 to M7      25 long nets on M4 to M7
Detailed route, loops          +172.3 +117.2 +110.0 +126.7   +179.3 +137.6 +110.5 +82.3
Detailed route, north wraps    X +314.4, Y +289.7            X +351.5, Y +371.6
Detailed route, samples        setup +553.2, hold -1.9       setup +590.6, hold +10.2
Detailed route, scan inputs    +16.9                         +28.0
=============================  ============================  ============================

The shorter column gives the loops and the north-going wraps 50 to 90 ps
more at every stage before the detailed route. The one reading worse after
the tree is the scan input of X tile 0: ``scan_in[0]`` enters at mid-height
and runs about 230 um of wire to the tile's south-west corner, and the
tile's setup arc there grew with its insertion. The route stage's repair
took it to +28.0 ps. After the detailed route the Y loops read less than at
the global route (Y7 +163.5 to +82.3 ps), more than in release 1.2 (+126.7),
and still with 80 ps to spare.

Global route
------------

===================  ==================  ==================
Layer use            Release 1.2         Top 10
===================  ==================  ==================
M2                   15.3%               15.7%
M3                   28.0%               25.4%
M4                   13.9%               14.8%
M5                   21.4%               19.8%
M6                   9.5%                9.9%
M7                   5.8%                5.2%
Overflow             0                   0
===================  ==================  ==================

The detailed route ended with 0 violations after its iterations (5,681,
1,050, 687, then 4, 4 and 0; release 1.2: 6,049, 999, 637, 11, 1, 1, 0).

Clock tree
----------

The tree stage put 42 delay buffers in front of the groups (release 1.2: 40)
and read the core mean at 512.3 ps (497.7), 14.6 ps later, which is the
tile's longer tree (Tile 08). After the route the Y tiles came earliest, and
the ECO's balance at SS took delay buffers out to bring the other groups to
them: groups at 481.4 to 487.9 ps against release 1.2's 525.0 to 536.7 ps.

ECO rounds
----------

The ECO's clock sessions (``6_eco_a`` at SS, ``6_eco_b`` at FF) balanced the
groups as above, moved 7 stream input registers to a nearer leaf (port
registers' mean 482.3 ps at SS), and brought the hold between ``clk`` and the
register clock from -32.7 to +11.2 ps at SS and from -3.8 to +5.1 ps at FF.
The rounds, each a session with both corners on the last extraction
(``flow/top/eco.tcl``):

=======  ==============  ====================================  ==================  ============
Round    Hold before     Edits                                 Loops X6 X7 Y6 Y7   Wall time
=======  ==============  ====================================  ==================  ============
1        -15.5 ps        710 cells added, 22 drivers upsized,  +179.3 +166.2       2,831 s
                         1,485 nets routed                     +110.5 +82.3
2        -2.8 ps         1 delay cell, 2 nets routed           +179.8 +166.8       3,401 s
                                                               +110.1 +81.8
3        -0.9 ps         1 delay cell, 4 drivers upsized,      +198.1 +189.4       3,147 s
                         10 nets routed                        +107.9 +80.6
=======  ==============  ====================================  ==================  ============

After round 3 the port session (``6_eco_4``) read setup +25.3 ps and hold
+6.2 ps at SS, the port registers within 16.2 ps of their mean (482.7 ps),
the tiles' scan inputs at +69.1 ps and the loops as above, and changed
nothing; the last hold session (``6_eco``) read +7.0 ps at FF with no
register input under zero and kept its input. The Vt stage moved 10,029
cells to RVT (38.0% of 26,387; SLVT 89 cells, 0.3%) and left setup at SS at
+25.2 ps, the loops unchanged (X7 +189.2, Y7 +80.6 ps); its hold reports at
FF read +6.8 ps in func and shift mode. The top flow took 3 h 39 min from
the floorplan to ``7_vt`` (release 1.2: 2 h 10 min).

Round 1's repair reached +12.0 ps on its estimates, and its own route took
the hold of ``u_buffer.beat[3]_reg`` into the SRAM ``u_sram_a_x`` (``wd_in[3]``,
50 ps of hold required, the SRAM clocked 43.5 ps after the register at FF) to
-2.8 ps. Round 2 mended it with one delay cell and its route left -0.9 ps
elsewhere for round 3. In release 1.2 rounds 2 and 3 found nothing and kept
their input (64 and 71 s). Each round that edits anything here runs a
detailed route over the whole top: round 2 spent 57 minutes on two nets, its
first iteration reading 6,041 violations that the later ones removed. That
is what makes this build's top flow an hour and a half longer than release
1.2's (design review row 53).


Loads on the tiles' outputs
---------------------------

On round 2's extraction (``6_eco_2.spef``) the X tiles' worst sample net
carries 44.8 fF (median 25.4 fF; release 1.2: 41.0 and 24.7 fF), against the
plan's estimate of 43.7 fF and the 45 fF that the tile's drivers are sized
for. ``qsum_out`` nets carry up to 27.7 fF (31.7 fF in release 1.2) and the
neighbour outputs up to 27.9 fF (32.8 fF), the shorter column taking some
wire off both.

Checks on the final database
----------------------------

On ``7_vt`` and the tile's ``8_vt``, after ``make -j3 handoff`` (PASS, 377
s; its views committed under ``views/txm/``), the steps of ``make signoff``
were run one by one in the same folder (``/var/cache/o13-after.sh``, not
committed: the hand-off, the top's sign-off with ``--record`` beside the
checks of the hierarchy, as ``scripts/signoff.sh`` runs them):

=====================  ===================================  ===================================
Check                  Release 1.2                          Top 10
=====================  ===================================  ===================================
Flat timing, func SS   setup +9.8, hold +1.3 ps             setup +20.0, hold +6.2 ps
Flat timing, func FF   hold +4.1 ps                         hold +6.8 ps
Flat timing, shift     SS hold +15.0, FF hold +4.1 ps       SS hold +17.9, FF hold +6.8 ps
Flat loops X6 X7       +163.5, +145.1 ps                    +196.6, +187.8 ps
Flat loops Y6 Y7       +111.6, +127.3 ps                    +106.1, +78.3 ps
Flat north wrap X      not tabled                           +356.0 ps
Clock report, SS       509.1 to 582.4 ps, spread 73.3 ps    448.8 to 535.6 ps, spread 86.8 ps
Clock report, FF       291.4 to 374.8 ps                    268.8 to 339.7 ps
Port registers, SS     24.7 ps from their mean              16.3 ps from their mean (482.7)
Vt mix, top            SLVT 0.4%, RVT 37.7%                 SLVT 0.3%, RVT 38.0%
Scan shift, tile       2,034 flops clean                    2,034 flops clean
=====================  ===================================  ===================================

The hand-off's make ran no ECO stage again (in release 1.2's build it ran
rounds 2 and 3 and the last hold session again, design review row 44). Flat
timing passes in both modes at both corners, and the clock report
passes at SS: the core lies 64 ps earlier than in release 1.2, since the
ECO's balance brought the groups down to the Y tiles after the route, and
its spread is 86.8 ps against the 100 ps limit (latest
``u_reset.gen_tile[5].cfg_n_reg``, 535.6 ps, a reset copy in a channel).

``make view-compare`` passed as well: 132 of 132 comparisons of the tile's
views with flat timing within 5 ps (release 1.2: 132 of 132).

At the stop of the session the top's sign-off run (``signoff run
signoff/txm.toml --record``) had passed lock, rebuilt (11 of 11 against the
views committed from this build), size, design, structure, equivalence, rtl,
crossings, bench, gatesim, coverage, grid, lvs, parasitics, electrical,
corners, slack (36 of 36), placement, clocks, constrained, sdc, macros,
power, mutants and IR drop (0.60% VDD, 0.57% VSS; a reading with every
tile at 0 W, since the build folder held no sign-off report of the new
tile: see the record of release 1.3), and was still running DRC
and routing; ``make handoff-compare`` and the top's scan shift were running
or queued. None of these three is counted as passed here, and the run gave
no verdict.

Later rounds by flavor swaps (second pass)
------------------------------------------

The later ECO rounds now mend first by flavor swaps of the same footprint and
metal, which need no new wire, and write their database with no route when
that suffices (design review row 53). Top 10's databases through round 1
(``6_eco_1``) were copied to another build folder and the stages after it run
again with ``make top-vt`` (8 threads) and ``make -j3 handoff`` (2 threads),
with the flow of the commit that brings this section:

=================  ============================================  ==============  ==============
Stage              Edits                                         Wall time       First pass
=================  ============================================  ==============  ==============
Round 2            ``wd_in[3]`` of ``u_sram_a_x`` -2.8 -> +2.7   97 s            3,401 s
                   ps by two cells to a slower flavor; worst
                   hold +0.5, setup +27.7 ps; no route
Round 3            nothing misses, keeps its input               99 s            3,147 s
Port session       nothing changes (setup +25.2, port            55 s            62 s
                   registers 17.8 ps from their mean 482.3)
Last hold session  +0.5 ps at FF, keeps its input                32 s            34 s
Vt stage           10,031 cells to RVT (38.0%), SLVT 89;         144 s           164 s
                   setup +25.0 ps; hold report at FF +2.4 ps
=================  ============================================  ==============  ==============

The loops after the Vt stage read X6 +179.7, X7 +166.8, Y6 +110.1, Y7 +81.8
ps, those of round 1's route: the third round's upsized drivers that gave X7
+189.4 in the first pass are not made. The worst hold at FF is the SRAM input
that round 2 mended (+2.4 ps). With this, the top flow from the floorplan to
``7_vt`` comes to about 2 h 10 min (5_route 3,060 s and round 1 2,831 s
are most of it). The hand-off views of this pass are committed under
``views/txm/`` (the Liberty files, the func and shift SDC and the Vt table
changed; the LEF and ``txm_chip.sdc`` came out the same bytes), so that the
release build compares them. Flat timing, the clock report, the sign-off and
the comparisons were not run on this pass; the release build runs them.

The top's rows of ``runs/signoff.csv`` were renewed from this pass's
``7_vt`` (``signoff run signoff/txm.toml --record --only
bench,size,design,placement,slack,constrained,exceptions,routing``, then
``--only power`` once the tile's sign-off report was in the build folder):
setup +25.0 ps, hold +2.4 ps, power 225.6 mW, die 146,788 um2, cell area
3,978.4 um2, wire 745,028 um; those checks passed. The whole sign-off of
this pass was not run.

The two checks that the first pass's sign-off had not finished were run
again on its ``7_vt`` alone, into a folder of their own (``signoff run
signoff/txm.toml --only drc,routing``): ``PASS routing 6 of 6`` and ``PASS
drc 3 of 3`` (303 of the die's 1,512 windows, the tool's sample; 1,932 s).
