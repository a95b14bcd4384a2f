View 02: tile outputs at their pins, tile views that agree with flat timing, hand-off views
===========================================================================================

View 01 left five boundary classes of release 1.1's databases more than
5 ps apart between the top's reading through the tile's view and flat timing,
all on tile outputs that drive long top wires (design review row 38), and
the hand-off Liberty without arcs on the register clock's ports and with
late arcs only (row 39). This run closes both on release 1.1's top
databases, and starts a whole build of the new flow (below, build N1).

Tile outputs at their pins
--------------------------

``flow/tile/ports.tcl`` moves the driver of each tile output to the core's
edge in front of its pin, before every legalization that follows a repair
(placement, tree, the route's repairs), so that the wire between the last
driver and the pin is a stub (commit a1a2b33). The tile of build N1 (6
threads, ``/var/cache/txm-n1``) moved 225 drivers 342.1 um in all at
placement, and 220 drivers 41.2 um back from their legal sites in each later
stage. Release 1.1's tile had drivers up to 23.8 um from their pins
(``north_out[9]``, a BUFx24).

=======================================  ===============  ===============
``signoff run --release``, ``txm_tile``  Tile 07          N1 (a1a2b33)
=======================================  ===============  ===============
Verdict                                  PASS (28)        PASS (28)
Setup, SS                                +1.4 ps          +2.9 ps
Hold, FF                                 +4.7 ps          +4.7 ps
Power                                    10.68 mW         10.70 mW
Cell area                                3,511 um2        3,511 um2
=======================================  ===============  ===============

.. image:: img/view-02-tile.png
   :alt: build N1's tile, 8_vt
   :width: 300

The tile's sign-off step of the build failed at first on missing files: the
build was made into ``/var/cache/txm-n1`` while the clone's ``build`` was
not linked there, and the sign-off configurations read ``build/``. The step
was run again once the link was made; ``make signoff`` now stops at once
when ``build`` is not its build folder (commit fadbd39).

The tile's view against flat timing
-----------------------------------

All rows are ``make view-compare`` on release 1.1's final top databases
(``7_vt``) with the tile of build N1 (its netlist and extraction flat, its
views through the top), 132 comparisons in func and shift at SS and FF.

=======================================================  ==============================================
Views                                                    Over 5 ps
=======================================================  ==============================================
Release 1.1's tile, views of 96ebc66 (View 01)           5 of 120 func: south wraps +11.2/+14.5 ps
N1's tile, same script                                   3: north wrap X -16.2, neighbour south-going
                                                         X -10.5, Y -10.4 ps (setup, SS)
Each load read with the extraction again (6c142dc)       2: neighbour south-going X and Y -10.6 ps
Checks conditioned on ``last_tile`` (401a61d)            none: **VIEWCOMPARE PASS**, largest 2.6 ps
=======================================================  ==============================================

Two faults in the characterization were behind the last three:

- A new load on a port did not reach its net's delays. With the load as
  the inner loop, OpenSTA kept the port net's timing from the first load,
  so the views' output transitions at large loads were up to 81.6 ps low
  (``scan_out``, 160 fF) and their delays up to 9.5 ps low
  (``south_out[14]``). On the north wrap the top's delay calculation then
  gave the view's driver an effective capacitance of 2.74 fF of the net's
  33.5 fF (flat, the tile's BUFx24: 5.97 fF), and put 79.8 ps on the wire to
  the first top buffer against 60.9 ps flat. The load is now the outer loop,
  and each one reads the extraction again; the other tables came out the
  same with and without ``sta::delays_invalid`` after each slew change.
- The top ties each tile's ``last_tile`` to a constant, and it selects
  whether ``north_in`` loads the filter window directly (tile 7) or through
  the exchange register. Read with ``last_tile`` free, the setup at
  ``north_in`` was tile 7's window path in every copy (``window[64]``, 10.6
  ps worse than ``next[9]``). The checks are now read with ``last_tile`` at
  0, at 1 and free, and the 15 ``north_in`` bits get a pair of arcs with
  ``when`` conditions on ``last_tile``; OpenSTA drops the arc whose
  condition the top's constant makes false.

A view session now takes 155 s (SS) instead of 20 s. Sign-off reads these
views as the top's macro: on the same databases, ``signoff run
signoff/txm.toml --only
macros,corners,slack,sdc,constrained,exceptions,electrical,clocks`` passes
all eight checks (setup +19.4 ps, hold +0.25 ps; release 1.1's own views
gave +27.8 and +0.25 ps). This pairs release 1.1's top with another tile,
so it shows that sign-off takes the views, not that such a top closes.

Hand-off views
--------------

``scripts/handoff_views.tcl`` now characterizes ``txm`` as the tile's views
are characterized, one openroad session a corner on the final database with
its extraction: a late and an early Liberty per corner
(``txm_{ss,tt,ff}_{late,early}.lib``, read with ``read_liberty -max`` and
``-min``), setup and hold over the clk slew and the input's slew, clock to
output over the clk slew and the load, the clk pin's insertion, the block's
own derates kept and no uncertainty. The register clock's ports are timed
against ``reg_clk`` and written on ``clk``; ``txm_chip.sdc`` gives the
chip's multicycles of 2 (setup) and 1 (hold) through them, and takes the
chip's derates off the block. Seven ports have no arc, each named in the log
with its reason (``s_axil_wstrb[3:0]``, unused; ``scan_mode``, static;
``s_axil_bresp[0]`` and ``s_axil_rresp[0]``, constant). On release 1.1's
databases the early paths lie up to 182.4 ps (SS) before the late ones, at
``s_axil_rdata[0]``. Sessions: SS 525 s and 2.0 GB, TT 276 s, FF 441 s.

``make handoff-compare`` (``scripts/handoff_compare.tcl`` and ``.py``)
reads every port class at SS and FF in three contexts off the tables' grid
(clk slew, input slew and load of 9 ps/20 ps/5 fF, 60/150/60 and
28/260/120), once through the views in a wrapper as a chip would, and once
flat with both netlists and extractions in the same port context; a class
more than 5 ps apart or missing fails.

=============================  ======================  ======================
Release 1.1's databases        SS                      FF
=============================  ======================  ======================
Views of this run              72 of 72 within 5 ps,   72 of 72 within 5 ps,
                               largest 2.9 ps          largest 1.6 ps
                               (``scan_en`` setup)     (``scan_en`` setup)
Release 1.1's views            fail: clock to          fail: holds +20 to
                               ``dac_data`` hold       +38 ps, register
                               +61.5 ps, register      clock ports missing
                               clock ports missing
=============================  ======================  ======================

With release 1.1's views (one ``write_timing_model`` Liberty a corner,
read as both the early and the late view) 140 of 144 comparisons fail, so
the check fails on the views that it was written to catch. Found on the way
and fixed in the script:

- A load index of seven points up to 160 fF read ``s_axis_tready`` at 120
  fF 6.2 ps optimistic on hold; nine points, 30 fF apart at the top, read it
  within 0.2 ps.
- The same stale port load as in the tile's views (the extraction is read
  again at each load), and a register clock source latency that stayed at
  the first clk slew's until the delays were invalidated (4.7 ps).
- OpenSTA adds the register clock's source latency (358 ps at SS, clk to
  the clock mux) to port delays on ``reg_clk``, and credits 49 ps of
  reconvergence pessimism between an ideal port edge and the block's tree.
  The ports' delays are given with ``-source_latency_included`` and the
  reconvergence credit is off in the view session; no other port path has
  a common clock path.

The multicycles of ``txm_chip.sdc`` follow from the block's clocking: the
register clock is ``clk`` divided by two and rises on the edges that
``reg_phase`` marks (*Tyrone-TXM interface*, Register clock); the top's bench
drives its AXI4-Lite master on those edges.

A build that repeats: the tile
------------------------------

The tile of commit a1a2b33 was built twice at 6 threads, in build N1
(``/var/cache/txm-n1``) and in a second clone and build folder with a much
longer path, and every stage's database was written out as DEF and
compared (``2_1_floorplan`` through ``8_vt``):

- Every DEF is the same, from the floorplan through the route, the ECO and
  the Vt stage; so are the synthesis netlist and ``8_vt.v``, and each
  stage's log once the folder's path and the run-time lines are masked
  (synthesis: only ABC's temporary file name and its run time differ).
- The extractions differ only in their date line. The GDS files differ only
  in the dates of the library and cell headers (1 and 126 records); the GDS
  writer now leaves the dates out (commit 61a831b), and the same DEF
  streamed twice then gives the same file.

So the tile's whole flow repeats at a fixed thread count, the detailed
route included. The top's route, ECO and Vt stage have not been run twice;
each of their routes takes about 45 minutes and 19 to 21 GB, and two beside
each other would not leave the machine room for anything else.

Build N1: the new flow whole
----------------------------

``make signoff`` of a clean clone of a1a2b33 (tile 6 threads, top 8),
started at the beginning of this run, with the tile's views of that commit
(before the fixes of rows 40 and 41). The quadrant loops through the view
at each stage (``scripts/loop_report.tcl``; the rounds' own lines from the
ECO log):

==========================================  ===========  ===========  ===========  ===========
Stage, SS                                   X6 (ps)      X7 (ps)      Y6 (ps)      Y7 (ps)
==========================================  ===========  ===========  ===========  ===========
Placement (estimated, ideal clocks)         +138.8       +68.9        +189.5       +144.1
After the tree (estimated, propagated)      +95.1        +37.6        +146.0       +129.7
Global route (route stage's estimate)       +97.5        +20.2        +185.1       +162.7
After the route (``6_final``, extracted)    -33.8        -104.2       +135.8       +147.9
Round 1 after its slew repair, estimated    +106.0       +64.1        +135.8       +147.9
After round 1's route (``6_eco_1``)         -16.7        -9.3         +107.4       +120.4
Round 2 after its setup repair, estimated   +21.3        +7.8         +107.4       +120.4
After round 2's route (``6_eco_2``)         -3.4         -47.7        +77.7        +89.4
Round 3 after its setup repair, estimated   +38.2        +5.4         +77.7        +89.4
After round 3's route (``6_eco_3``)         +32.6        -1.0         +77.6        +89.3
==========================================  ===========  ===========  ===========  ===========

After the route the loop into X tile 7 missed by 104.2 ps (106.0 ps with
the corrected views of 401a61d, so the view is not the cause). The path
leaves X tile 0's ``qsum_out[0]`` on 140 um of M3 (``qsum_x[0]``, 4.58
kOhm) to ``wire6770`` and continues on 134 um of M3 (``net6769``, 4.68
kOhm): the stage through ``wire6770`` took 105.3 ps after the tree, 110.2
ps on the global route's estimate and 172.0 ps extracted, and the next
NAND2 130.3, 135.4 and 188.9 ps. The global route had put both nets on M3
(guides of 139 um), and its estimate read the loop at +20.2 ps, so neither
its repair nor its resistance-aware layer choice took it up. The ECO's first
round mended it (two delay buffers in front of X tile 7's leaf, and its
slew repair on the extracted wires), but the loop entered the ECO unmet,
and the rounds did not hold it: each round's repair reads the loop met on
its estimate of the wires it changes, and the routes of rounds 1 and 2
read it 73 and 56 ps worse extracted (round 3: 6 ps). After round 2 the same stage still runs on the M3
wires: round 1 put a BUFx3 (``wire11316``) in front of the second one, and
round 2 took the NAND2 behind it to NAND2x2, which the extraction reads
151.3 ps for the wire and the gate against 101.9 ps after round 1. That net
(``net11315``, from ``wire11316`` to the five loads 137 um away) ran on M5
and M6 after round 1 and on 137 um of M3 after round 2, whose detailed
route was run again after a pin without access (DRT-1231). The retry's
incremental global route runs on M2 to M7, and it is the one difference
between the two rounds that we found; we have not confirmed that it moved
the net. The ECO now routes its long nets on M4 to M7 again after each
such retry (commit 0f5ef32); this has not been run yet. Whether the rounds' estimates of the wires they
change stay as far from the extraction once the long nets keep to M4 to
M7 is open (design review row 42).

Build N1 had not left its ECO when this record was written (the session
on the ports, the last hold session and the Vt stage still to come; the
worst setup after round 3 is the X7 loop at -1.0 ps), and it ends with
this run's session: round 2's detailed route had
stopped once on a pin without access (DRT-1231 at
``sym_data_y[121]_reg/SI``) and ran again, which added about 40 minutes.
None of N1's sign-off, flat timing, clock report, view comparison or
hand-off views ran.

The route stage now routes again, on M4 to M7, every signal net that spans
more than 60 um and drives a path with less than 150 ps of slack on the
global route's estimate, before the detailed route (commit 61a831b). On
N1's tree that is 43 nets, and the estimate reads the loops at X6 +232.6,
X7 +171.7 ps. The stage with this change was run to the end on N1's tree in
a folder of its own (6 threads, beside N1's ECO, so its route is not N1's at
8 threads), and then its fill and extraction (``6_final``):

==========================================  ===========  ===========  ===========  ===========
After the route, ``6_final``, SS            X6 (ps)      X7 (ps)      Y6 (ps)      Y7 (ps)
==========================================  ===========  ===========  ===========  ===========
N1 (route of a1a2b33, 8 threads)            -33.8        -104.2       +135.8       +147.9
Route of 61a831b on N1's tree, 6 threads    +125.0       +54.5        +135.6       +148.5
==========================================  ===========  ===========  ===========  ===========

The detailed route ended with no violation, and the worst setup after it is
-7.4 ps into the register file (``u_regfile.write_data[26]``, register
clock) and -7.1 ps into ``sym_data_y[34]`` (N1: -104.2 ps, the loop),
paths of the kind that the ECO's setup repair takes. So with this stage the loops enter the ECO met, with 54.5
ps to spare into X tile 7.
