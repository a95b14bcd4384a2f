Release 1.3: the outline at 2.08 to 1, one clean ``make signoff`` of commit a4ddfb1, and a second build that repeats it
=======================================================================================================================

Commit a4ddfb1 of the main branch was cloned into an empty folder beside the
lock's folder, so that sign-off's lock check runs, with an empty build
folder (``build`` linked to a new folder under ``/var/cache``), and built
with one command::

    RELEASE=1.3 make signoff   # scripts/signoff.sh: tile 6 threads, top 8, signoff -j 8

It ran from 02:46 to 06:37 UTC (13,874 s, 3 h 51 min), and passed all 15
steps: ``15 passed, 0 failed``. A second clone of the same commit, in another
folder with its own empty build folder, ran the same flow commands beside
it at a lower priority (build B, below); thread counts were each build's
own, so the sharing changes their times and not their results.

This is the first release at the outline of about two to one (physical
plan, Tile; specification, Outline): the tile is 95.04 x 60.48 um and the
top 265.92 x 552.00 um, **2.08 times as tall as wide** (release 1.2: 83.52 x
69.12 um and 242.88 x 600.96 um, 2.47 to 1). The runs that set the outline
are Tile 08 and Top 10 (``runs/tile-08-outline.rst``,
``runs/top-10-outline.rst``). Against the flow of Top 10's first pass,
a4ddfb1 adds the later ECO rounds' flavor swaps (2c9de6c, design review row
53), the top's hand-off views of Top 10's second pass under ``views/txm``,
and the top's rows of ``runs/signoff.csv`` from that pass. The RTL, the
benches, their mutants and coverage are those of release 1.2.

Every step's verdict and wall time, as ``scripts/signoff.sh`` wrote them to
``build/signoff-logs/verdicts``:

==================  =======  =========  ==================================================
Step                Verdict  Wall time  What it gave
==================  =======  =========  ==================================================
tile-flow           PASS     2,455 s    tile from RTL to ``8_vt`` and its GDS, then its views
tile-signoff        PASS     273 s      ``signoff run --release``: SIGNOFF PASS, 29 passed
tile-vt-mix         PASS     0 s        SLVT 0.4%, LVT 15.3%, RVT 84.4% of 27,207 cells
tile-scan-shift     PASS     67 s       one chain of 2,034 flops shifts clean
top-flow            PASS     7,390 s    top from RTL through the ECO and Vt stages to ``7_vt``
handoff             PASS     348 s      ``build/handoff``: GDS, LEF, late and early Liberty,
                                        netlists, SPEF, SDC, Vt table
top-vt-mix          PASS     9 s        SLVT 0.3%, LVT 61.6%, RVT 38.0% of 26,385 cells
flat-timing         PASS     685 s      func and shift at SS and FF, see below
clock-report        PASS     464 s      SS insertion 446.9 to 534.4 ps, FF 268.7 to 338.1 ps
view-compare        PASS     772 s      132 of 132 boundary comparisons within 5 ps
top-signoff         PASS     2,221 s    ``signoff run --release``: SIGNOFF PASS, 32 passed
handoff-compare     PASS     411 s      144 of 144 port comparisons within 5 ps
top-scan-shift      PASS     814 s      8 chains (7 x 4,721 and 4,720 flops), 9,506 cycles
fourstate           PASS     1 s        control outputs known after each reset
vt-report           PASS     185 s      ``runs/vt-report.rst`` and ``.csv``, committed from this build
==================  =======  =========  ==================================================

The top's sign-off step ran in the background beside flat timing, the clock
report and the two comparisons, as the script has it. Beside the build ran
build B, a CI run of a4ddfb1 (02:47 to 03:08) and, once each level of both builds
was done, the comparison of the two builds (``scripts/repeat_compare.sh``),
a picture of the layout and, after the tile's steps, the tile's ``--record``
run below; none wrote into the release's build folder.

Tile: SIGNOFF PASS
------------------

``signoff run signoff/txm_tile.toml --release`` on ``8_vt``: SIGNOFF PASS,
29 passed (the lock, rebuilt 7 of 7 and record 14 of 14 included); not
applicable: frozen, macros, antenna, levels, faults. Setup +5.3 ps at SS,
hold +6.5 ps at FF, IR drop 0.34% fed at the top's landings, power 10.76 mW,
die 5,748.0 um2, cell area 3,523.6 um2, wire 127,519 um. ``8_vt`` is Tile
08's tile byte for byte (the development build of 2177840), and its views
are the committed ones byte for byte.

Top: SIGNOFF PASS
-----------------

``signoff run signoff/txm.toml --release`` on ``7_vt``: SIGNOFF PASS, 32
passed, the lock, levels (the tile's run in the same build folder), record
(16 of 16 within the tolerances of ``runs/signoff.csv``), rebuilt (11 of 11:
the abstract, the late and early Liberty at SS, TT and FF, the resolved SDC
of both modes, the chip's SDC and the Vt table, all committed before the
build), equivalence, the RTL comparison, grid, IR drop, LVS, DRC, slack,
clocks, electrical and the rest among them; not applicable: frozen,
antenna. The tool's last lines::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_latency_cycles=10 bench_samples_per_cycle=96 synth_cells=13926 die_area_um2=1.4679e+05
      core_area_um2=1.4667e+05 cell_area_um2=3978.4 wire_length_um=7.4503e+05 power_mw=225.59 period_ns=1
      setup_slack_ns=0.025035 hold_slack_ns=0.002387 timed_endpoints=32496 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS txm: 32 passed; not applicable: frozen, antenna

Setup +25.0 ps at SS (func), +142.0 ps at TT, +198.6 ps at FF; hold +9.2 ps
at SS, +14.6 ps at TT and +2.4 ps at FF (func), shift +25.2 / +9.4 / +2.4
ps; IR drop 1.33% of the 2% share (VSS; VDD 1.20%); power 225.6 mW; die
146,788 um2; cell area 3,978.4 um2; wire 745,028 um; DRC 0 violations on
303 of the die's 1,512 windows (the tool's sample); 2,221 s.

``runs/signoff.csv``: after the build, ``signoff run signoff/txm_tile.toml
--record --only
bench,size,design,placement,power,slack,constrained,exceptions,routing`` and
the same for ``signoff/txm.toml``, each into a folder of its own, on the
release's databases wrote the tile's 12 figures and the top's 14; they are
the values already committed (from Tile 08 and Top 10's second pass, the
same databases), so the file came out unchanged.

The IR drop reads 1.20% and 1.33% here, where the development sign-off of
Top 10's first pass read 0.60% and 0.57% on a database that differs only
by the later ECO rounds' edits. The cause is in that run's inputs, not in
the layout: its drop script (``ir/VDD.tcl`` of that run) gives each of the
sixteen tiles 0.0 W, and the analysis there totals 53.4 mW against 226 mW
here, where each tile carries the 10.76 mW of the tile's sign-off report.
That run's build folder held the old tile's sign-off report, not one of
the new tile, and the tiles entered the drop at 0 W (the check levels,
which judges that report, is not among the checks that run passed); its
0.60% and 0.57% are not readings of the design. Read from the two
runs' drop scripts and logs after the release; the release's figure is
below the 2% share, and release 1.2 read 1.53%.

The databases of the top flow
-----------------------------

Every database of the release's top from ``2_1_floorplan`` to ``6_eco_1``
is that of Top 10's first pass byte for byte, and ``6_eco_2`` to ``7_vt``
those of its second pass (``cmp`` against both build folders), so Top 10's
record gives the readings of each stage. The stages' wall times here, beside
build B:

=========================  ==========  =====================================================
Stage                      Wall time   What it did
=========================  ==========  =====================================================
Synthesis to ``4_cts``     247 s       floorplan, grid, placement, tree, hold at FF per mode
``5_route``                3,142 s     global route, long nets on M4 to M7, detailed route
``6_final``, clock ECO     222 s       fill, extraction; clock groups at SS, register clock
Round 1 (``6_eco_1``)      3,293 s     710 cells added, 22 drivers upsized, 1,485 nets routed
Round 2 (``6_eco_2``)      70 s        ``wd_in[3]`` of ``u_sram_a_x`` -2.8 -> +2.7 ps by two
                                       flavor swaps, written with no route
Round 3 (``6_eco_3``)      80 s        nothing misses (+0.5 ps), keeps its input
Port and hold sessions     71 s        nothing changes, each keeps its input
Vt stage (``7_vt``)        165 s       10,031 cells to RVT (38.0%), setup +25.0 ps; GDS
=========================  ==========  =====================================================

The top flow took 7,390 s (2 h 3 min) against 7,797 s in release 1.2 and
about 3 h 39 min in Top 10's first pass, whose rounds 2 and 3 each routed
the whole top for one delay cell and four drivers.

The quadrant loops at each stage
--------------------------------

The loops into the last two tiles of each column at SS, func mode, through
the tile's view as each stage reads it, from Top 10's record for the stages
up to round 1 (the same databases) and from the stages' own logs after it;
release 1.2's in brackets. At global route X7 read +72.5 ps (release 1.2:
+20.7) before the long nets went to M4 to M7:

=============================================  ================  ================  ================  ================
Stage                                          X6 (ps)           X7 (ps)           Y6 (ps)           Y7 (ps)
=============================================  ================  ================  ================  ================
Placement (estimated wires, ideal clocks)      +188.4 (+137.1)   +121.2 (+67.3)    +230.3 (+188.3)   +173.8 (+142.9)
After the tree (estimated, propagated)         +149.3 (+93.4)    +92.7 (+36.1)     +189.7 (+144.7)   +162.3 (+128.5)
Global route, long nets again on M4 to M7      not tabled        +193.0 (+166.6)   not tabled        not tabled
After the detailed route (``6_final``)         +179.3 (+172.3)   +137.6 (+117.2)   +110.5 (+110.0)   +82.3 (+126.7)
After the clock sessions (``6_eco_b``)         +179.3 (+172.3)   +166.2 (+145.7)   +110.5 (+110.0)   +82.3 (+126.7)
After round 1's route; rounds 2 and 3, ports   +179.8 (+165.2)   +166.8 (+146.8)   +110.1 (+112.5)   +81.8 (+129.1)
Vt stage (``7_vt``)                            +179.7 (+165.2)   +166.8 (+146.8)   +110.1 (+112.5)   +81.8 (+129.1)
Flat timing of ``7_vt``                        +178.0 (+163.5)   +165.4 (+145.1)   +108.3 (+111.6)   +79.5 (+127.3)
=============================================  ================  ================  ================  ================

The X loops gain 14 to 20 ps on release 1.2 and the Y loops lose 3 to 48
ps: after the detailed route the Y column's last tiles read less than at
global route (Y7 +163.5 to +82.3 ps), as Top 10 found; they stay 79.5 ps
above zero flat. The cause, read after the release on ``4_cts`` and
``6_final`` of this build: at +163.5 ps the loop was above the route
stage's 150 ps threshold, so its long nets kept the router's layers, and
these were M3 (``qsum_y[0]`` 129.2 um, ``net3703`` 89.7 um, ``net3702``
94.3 um; release 1.2's ``qsum_y[0]`` ran on M5). Extracted, the three nets
read 43.8, 6.7 and 15.0 ps slower than after the tree, the buffer behind
``qsum_y[0]`` 12.6 ps slower at 264 ps of input slew, and Y tile 7's
capture clock 10.8 ps earlier against the launch (design review row 54,
record Top 11). Flat, the wraps are met by at least 370.5 ps (north) and
482.5 ps (south into tile 0), and the samples into the output strip by
+491.8 ps (X) and +529.3 ps (Y) of setup at SS, hold +10.8 and +11.0 ps at
FF.

Two builds of one commit, stage by stage
----------------------------------------

Build B: a clone of a4ddfb1 in another folder with ``build`` linked to an
empty folder under ``/var/cache``, running the first two steps' commands of
``scripts/signoff.sh`` (``make tile-vt`` at 6 threads, ``make -j3
top-views``, ``make top-vt`` at 8 threads), then ``make -j3 handoff``, at
``nice`` 10. ``scripts/repeat_compare.sh`` compared each level's folder of
the two builds after both hand-off steps:

====================  ======================================================  ==========
Folder                Same                                                    Apart
====================  ======================================================  ==========
``txm_tile``          31 of 31: every database from ``2_1_floorplan`` to      none
                      ``8_vt`` by bytes, netlists, DEFs, GDS, extractions,
                      every log
``txm_tile/views``    9 of 9: Liberty and insertion table at SS, TT and FF,   none
                      abstract, netlist, extraction
``txm``               70 of 70: all 20 databases from ``2_1_floorplan`` to    none
                      ``7_vt`` by bytes, the detailed route's and every
                      ECO round's among them; netlists, extractions, DEFs,
                      GDS; every log
``handoff``           16 of 16: late and early Liberty at SS, TT and FF,      none
                      abstract, resolved SDC of both modes, chip SDC, Vt
                      table, netlists, extractions, GDS
====================  ======================================================  ==========

No stage parts at 6 threads for the tile and 8 for the top on this machine,
and both builds equal the development builds of Tile 08 and Top 10 (second
pass) at every database that those made. What was not compared: a build on
another machine.

The project's checks on the same databases
------------------------------------------

- Flat timing (``make flat-timing``): ``FLATTIMING PASS: func slow, worst
  setup 20.0 ps, worst hold 9.2 ps``; ``func fast, ... worst hold 2.4 ps``;
  ``shift slow, ... worst hold 17.9 ps``; ``shift fast, ... worst hold 2.4
  ps``. The worst hold at FF is the SRAM input that round 2 mended
  (``u_buffer.u_sram_a_x.u_ram/wd_in[3]``, the flow's own hold report at FF
  reads the same +2.4 ps).
- Clock report (``make clock-report``): ``CLOCKTREE PASS: slow, insertion
  446.9 to 534.4 ps`` (core spread 87.5 ps, register clock 483.4 to 518.8
  ps, port registers 473.6 to 500.1 ps, 17.8 ps from their mean 482.3 ps);
  ``CLOCKTREE PASS: fast, insertion 268.7 to 338.1 ps`` (69.4 ps with the
  register clock, port registers 293.4 to 321.5 ps). The core lies about
  50 ps earlier than in release 1.2: the ECO's balance brings the groups to
  the Y tiles, which come earliest after the route (Top 10).
- The tile's views against flat timing (``make view-compare``):
  ``VIEWCOMPARE PASS: 132 comparisons within 5 ps``, the largest 4.2 ps
  (hold at SS in func mode, scan out of the Y tiles: view +279.4, flat
  +275.2 ps); into X tile 7's loop: view +166.8 ps, flat +165.4 ps.
- The hand-off views against flat timing (``make handoff-compare``):
  ``HANDOFFCOMPARE PASS: 144 comparisons within 5 ps``, the largest 2.8 ps
  (setup at ``scan_en``, SS); the table by port class is in the
  integration notes.
- Scan shift of the eight top chains and of the tile's chain, the four-state
  run and the Vt mix at both levels, as in the table of steps.
- Vt report (``runs/vt-report.rst``, written by the build's own step and
  committed from it): whole block TT leakage 1,085.01 uW before Vt
  recovery, 742.91 uW after; tile 33.19 to 12.45 uW; top's own cells 38.43
  to 28.09 uW.

What rows 44 and 45 changed
---------------------------

This is the first whole build with the fixes of design review rows 44 and
45 (698af3e, 78cfd16).

- Row 44 (a kept ECO stage is dated when made): the hand-off step ran no
  stage of the top again. Its log holds only the hand-off's own commands,
  and every log of ``build/txm`` equals build B's, which ran the hand-off
  too (release 1.2's hand-off step ran rounds 2 and 3 and the last hold
  session again at 2 threads).
- Row 45 (the top's sessions read the extraction before the SDC): the
  flow's reading of setup at SS now equals sign-off's. The Vt stage reads
  +25.0 ps on ``7_vt`` and sign-off +25.0 ps (25.035); in release 1.2 they read
  +27.4 and +9.8 ps, since the flow took another reference register for the
  port budgets. So the flow's closure and sign-off now judge the clk
  inputs alike; the input paths have +25.2 ps in the flow's port session.

Against release 1.2
-------------------

=====================================  ===============================  ===============================
Figure                                 Release 1.2 (ce38248)            Release 1.3 (a4ddfb1)
=====================================  ===============================  ===============================
Top outline, ratio                     242.88 x 600.96 um, 2.47 to 1    265.92 x 552.00 um, 2.08 to 1
Tile outline                           83.52 x 69.12 um                 95.04 x 60.48 um
Die area, tile and top                 5,772.9 and 145,961 um2          5,748.0 and 146,788 um2
Steps passed within the command        15 of 15                         15 of 15
Wall time                              3 h 45 min                       3 h 51 min
Top flow                               7,797 s                          7,390 s
Tile sign-off                          PASS, 29; setup +2.9, hold +4.7  PASS, 29; setup +5.3, hold +6.5
Top sign-off                           PASS, 32                         PASS, 32
Top sign-off setup, SS                 +9.8 ps                          +25.0 ps
Top sign-off hold, SS and FF           +1.3 ps, +4.1 ps                 +9.2 ps, +2.4 ps
Flat timing func SS setup, hold        +9.8 ps, +1.3 ps                 +20.0 ps, +9.2 ps
Flat timing FF hold, shift SS hold     +4.1 ps, +15.0 ps                +2.4 ps, +17.9 ps
Flat loops to X6, X7, Y6, Y7 (SS)      +163.5, +145.1, +111.6, +127.3   +178.0, +165.4, +108.3, +79.5
Boundary classes within 5 ps           132 of 132, largest 2.6 ps       132 of 132, largest 4.2 ps
Hand-off port classes within 5 ps      144 of 144, largest 2.5 ps       144 of 144, largest 2.8 ps
Clock report SS insertion, spread      509.1 to 582.4 ps, 73.3 ps       446.9 to 534.4 ps, 87.5 ps
Clock report FF insertion              291.4 to 374.8 ps                268.7 to 338.1 ps
Port registers from their mean, SS     24.7 ps                          17.8 ps
Tile insertion at 12 ps pin slew, SS   187.4 ps                         202.8 ps
IR drop, tile and top                  0.37%, 1.53%                     0.34%, 1.33%
Power, tile and top                    10.70 mW, 224.9 mW               10.76 mW, 225.6 mW
Top cell area, wire                    4,002.1 um2, 755,291 um          3,978.4 um2, 745,028 um
Vt mix, tile (SLVT, RVT)               0.4%, 84.0%                      0.4%, 84.4%
Vt mix, top (SLVT, RVT)                0.4%, 37.7%                      0.3%, 38.0%
Whole block TT leakage                 1,082.6 to 744.2 uW              1,085.0 to 742.9 uW
Repeats in a second folder             both levels, every stage         both levels, every stage
=====================================  ===============================  ===============================

Nothing that release 1.2 passed fails here. The top's setup margin at SS is
larger (+25.0 against +9.8 ps); part of that is row 45's fix, with which
the flow closes against sign-off's port budgets rather than 17.6 ps better
ones. Hold at FF is smaller (+2.4 against +4.1 ps), at the SRAM input that
round 2 mended by swaps to the 1 ps target of the later rounds. The Y
quadrant loops have less margin (flat Y7 +79.5 against +127.3 ps), the X
loops more. The clock report's core spread is larger (87.5 against 73.3
ps; limit 100 ps), its latest register a reset copy in a channel, and the
core 50 to 60 ps earlier, as the ECO balances the groups down to the Y
tiles after the route.

Layout
------

.. image:: img/release-1.3-top.png
   :height: 400

The routed top of this build (``7_vt``), written by ``scripts/layout_png.sh``:
the SRAMs and the logic strip on the west, the X and Y columns of eight
tiles each, the output strip on the east.
