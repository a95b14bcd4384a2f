Release 1.2: one clean ``make signoff`` of commit ce38248, and a second build that repeats it
=============================================================================================

Commit ce38248 of the main branch was cloned into an empty folder beside the
lock's folder, so that sign-off's lock check runs, with an empty build
folder (``build`` linked to a new folder under ``/var/cache``), and built
with one command::

    make signoff        # scripts/signoff.sh: tile 6 threads, top 8, signoff -j 8

It ran from 14:35 to 18:20 UTC (13,506 s, 3 h 45 min), and passed all 15
steps: ``15 passed, 0 failed``. A second clone of the same
commit, in another folder with its own empty build folder, ran the same
flow commands beside it (build B, below), at a lower priority; thread counts
were each build's own, so the sharing changes their times and not their
results.

The first start of the release, from the commit before (0016a4e), stopped
after 37 s: its tile step ran ``make -j3 tile-vt top-views``, and both goals
ran the tile's synthesis into the same files at once (a Liberty file was
renamed under the other). ce38248 builds the views in a make of their own
after the tile (design review row 43). The only other change between the
two adds ``scripts/repeat_compare.sh``, which the build does not run.

Every step's verdict and wall time, as ``scripts/signoff.sh`` wrote them to
``build/signoff-logs/verdicts``:

==================  =======  =========  ==================================================
Step                Verdict  Wall time  What it gave
==================  =======  =========  ==================================================
tile-flow           PASS     1,957 s    tile from RTL to ``8_vt`` and its GDS, then its views
tile-signoff        PASS     327 s      ``signoff run --release``: SIGNOFF PASS, 29 passed
tile-vt-mix         PASS     1 s        SLVT 0.4%, LVT 15.6%, RVT 84.0% of 27,068 cells
tile-scan-shift     PASS     77 s       one chain of 2,034 flops shifts clean
top-flow            PASS     7,797 s    top from RTL through the ECO and Vt stages to ``7_vt``
handoff             PASS     493 s      ``build/handoff``: GDS, LEF, late and early Liberty,
                                        netlists, SPEF, SDC, Vt table
top-vt-mix          PASS     8 s        SLVT 0.4%, LVT 61.9%, RVT 37.7% of 26,629 cells
flat-timing         PASS     733 s      func and shift at SS and FF, see below
clock-report        PASS     487 s      SS insertion 509.1 to 582.4 ps, FF 291.4 to 374.8 ps
view-compare        PASS     747 s      132 of 132 boundary comparisons within 5 ps
top-signoff         PASS     2,088 s    ``signoff run --release``: SIGNOFF PASS, 32 passed
handoff-compare     PASS     298 s      144 of 144 port comparisons within 5 ps
top-scan-shift      PASS     449 s      8 chains (7 x 4,721 and 4,720 flops), 9,506 cycles
fourstate           PASS     0 s        control outputs known after each reset
vt-report           PASS     132 s      ``runs/vt-report.rst`` and ``.csv``, committed from this build
==================  =======  =========  ==================================================

The top's sign-off step ran in the background beside flat timing, the clock
report and the two comparisons, as the script has it. Beside the build ran
build B, a CI run (14:37 to 14:57), the loop reports of each stage (2
threads each), the stage comparisons and two short ``signoff run --only
rebuilt`` checks; none wrote into its folder. All 15 steps passed within
the one command, against 12 of 13 in release 1.1's.

Tile: SIGNOFF PASS
------------------

``signoff run signoff/txm_tile.toml --release`` on ``8_vt``: SIGNOFF PASS,
29 passed (the lock included); not applicable: frozen, macros, antenna,
levels, faults. Setup +2.9 ps at SS, hold +4.7 ps at FF, IR drop 0.37% fed
at the top's landings, power 10.70 mW, die 5,772.9 um2, cell area 3,511.0
um2, wire 122,318 um. ``rebuilt`` compared the abstract, the one view that
ce38248 lists. ``8_vt`` is build N1's tile (a1a2b33) byte for byte, the
tile whose output drivers stand at their pins (View 02): three builds of one
tile flow in three folders, one database.

Top: SIGNOFF PASS
-----------------

``signoff run signoff/txm.toml --release`` on ``7_vt``: SIGNOFF PASS, 32
passed, the lock, levels (the tile's run in the same build folder), record
(within the tolerances of ``runs/signoff.csv``), rebuilt (the abstract),
equivalence, the RTL comparison, grid, IR drop, LVS, DRC, slack, clocks,
electrical and the rest among them; not applicable: frozen, antenna. The
tool's last lines::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_latency_cycles=10 bench_samples_per_cycle=96 synth_cells=13926 die_area_um2=1.4596e+05
      core_area_um2=1.4582e+05 cell_area_um2=4002.1 wire_length_um=7.5529e+05 power_mw=224.86 period_ns=1
      setup_slack_ns=0.009804 hold_slack_ns=0.001298 timed_endpoints=32496 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS txm: 32 passed; not applicable: frozen, antenna

``runs/signoff.csv`` is renewed from this build: after it, ``signoff run
signoff/txm_tile.toml --record --only
bench,size,design,placement,power,slack,constrained,exceptions,routing``
and the same for ``signoff/txm.toml`` on the release databases wrote the
tile's 12 figures and the top's 14.

Setup +9.8 ps at SS (func; ``core_rst_n`` into
``u_regfile.write_address[7]_reg``, a clk input into the register clock's
domain), hold +1.3 ps at SS and +4.1 ps at FF (func), +15.0 ps at SS in
shift; IR drop 1.53% of the 2% share (VSS; VDD 1.25%); power 224.9 mW; die
145,961 um2; cell area 4,002.1 um2; wire 755,291 um.

The quadrant loops at each stage
--------------------------------

The loops into the last two tiles of each column at SS, func mode, through
the tile's view as each stage reads it (``scripts/loop_report.tcl`` on each
database of the build; the route stage's and the rounds' own lines from
their logs):

=============================================  =========  =========  =========  =========
Stage                                          X6 (ps)    X7 (ps)    Y6 (ps)    Y7 (ps)
=============================================  =========  =========  =========  =========
Placement (estimated wires, ideal clocks)      +137.1     +67.3      +188.3     +142.9
After the tree (estimated, propagated)         +93.4      +36.1      +144.7     +128.5
Global route, the route stage's estimate       +118.8     +20.7      +187.5     +165.3
Global route, 43 long nets again on M4 to M7   +227.7     +166.6     +187.5     +165.3
After the detailed route (``6_final``)         +172.3     +117.2     +110.0     +126.7
After the clock sessions (``6_eco_b``)         +172.3     +145.7     +110.0     +126.7
ECO round 1 after its repairs, estimated       +172.3     +145.7     +110.0     +126.7
After round 1's route (``6_eco_1``)            +165.2     +146.8     +112.5     +129.1
Rounds 2 and 3 (nothing to change)             +165.2     +146.8     +112.5     +129.1
Port session (``6_eco_4``), last hold session  +165.2     +146.8     +112.5     +129.1
Vt stage (``7_vt``)                            +165.2     +146.8     +112.5     +129.1
Flat timing of ``7_vt``                        +163.5     +145.1     +111.6     +127.3
=============================================  =========  =========  =========  =========

The routed top entered the ECO with every loop met through the corrected
view, by 110.0 ps at least. Of the route stage's margin, the nets routed
again on M4 to M7 before the detailed route gave the most (X7 from +20.7
to +166.6 ps on the estimate; build N1, without that step, read -104.2 ps
after its detailed route). The clock sessions then gave X tile 7's leaf two
more delay buffers (three in all), and its loop read 28.5 ps more.
Round 1's reading after its repairs (the route's extraction, the changed
nets estimated) and its own extraction after its route lie within 7.1 ps on
the four loops, 1.1 ps on X7 (build N1: 73.4 ps apart on X7), so row 42's
fault did not come back in this build. Rounds 2 and 3, the port
session (four leaf drivers took the SLVT flavor; no wire changed) and the
last hold session (nothing under zero at FF, +4.2 ps) left the loops as they
were, and the Vt stage (10,029 cells to RVT) left them as they were.

The wraps and the neighbour exchange, read the same way on ``6_final`` and
``6_eco_1`` in a session of their own (SS, func, through the view, the
stage's extraction; a one-off script beside the build, not in the
repository), were met by far more than the loops:

=========================================  ================  ================
Class, worst setup slack (ps)              ``6_final``       ``6_eco_1``
=========================================  ================  ================
North wrap, X / Y                          +314.4 / +289.7   +352.3 / +292.1
South wrap, tile 7 to register, X / Y      +547.5 / +549.6   +493.9 / +569.4
South wrap, register to tile 0, X / Y      +427.3 / +512.9   +473.8 / +484.9
Neighbour north-going, X / Y               +646.8 / +631.4   +644.4 / +635.4
Neighbour south-going, X / Y               +659.7 / +647.9   +633.0 / +647.8
=========================================  ================  ================

Other figures of the stages: the tiles' scan inputs +40.4 ps after the
route and +54.1 ps after round 1 (the worst, into X tile 0's ``scan_in``);
the top's inputs +3.4 ps after the route and +35.9 ps after round 1; setup
at SS -2.3 ps after the route, +27.5 ps after round 1, +27.4 ps on ``7_vt``.

Two builds of one commit, stage by stage
----------------------------------------

Build B: a clone of ce38248 in ``/work/r12b`` with ``build`` linked to an
empty ``/var/cache/txm-r12b``, running the first two steps' commands of
``scripts/signoff.sh`` (``make tile-vt`` at 6 threads, ``make -j3
top-views``, ``make top-vt`` at 8 threads), then ``make -j3 handoff``.
``scripts/repeat_compare.sh`` compared each level's folder of the two
builds: every database by its bytes (and, where those differ, by the DEF
that each writes), every netlist, extraction, DEF, GDS, view, constraint and
table by bytes, and every log with the clones' and build folders' paths,
run times and memory figures masked.

====================  ======================================================  =========================
Folder                Same                                                    Apart
====================  ======================================================  =========================
``txm_tile``          31 of 31: every database from ``2_1_floorplan`` to      none
                      ``8_vt`` by bytes, netlists, DEFs, GDS, extractions
                      (apart from their date line), every log
``txm_tile/views``    9 of 9: Liberty and insertion table at SS, TT and FF,   none
                      abstract, netlist, extraction
``txm``               70 of 70: all 20 databases from ``2_1_floorplan`` to    none (3 logs at first,
                      ``7_vt`` by bytes, the detailed route's and every       below)
                      ECO round's among them; netlists, extractions, DEFs,
                      GDS; every log
``handoff``           16 of 16: late and early Liberty at SS, TT and FF,      none
                      abstract, resolved SDC of both modes, chip SDC, Vt
                      table, netlists, extractions, GDS
====================  ======================================================  =========================

So no stage parts at 6 threads for the tile and 8 for the top, the detailed
route included, on this machine: there is no first stage at which two
builds of one commit part. The table is the comparison after both builds
had run their hand-off step. Compared before build B's hand-off step, three
logs were apart: those of ECO rounds 2 and 3 and the last hold session of
the release build, whose first lines read ``Using 2 thread(s)``. The
release's hand-off step had run those three stages again at 2 threads
(each kept its input again, so their databases came out the same), and
build B's hand-off step then did the same. A stage that keeps its input
copied it with the input's date, which make then read as older than the
stage's other inputs (design review row 44; fixed after the release, in
698af3e). So the logs of those three stages in both folders are the 2-thread
reruns', not the top step's own.

What was not compared: a build on another machine.

The project's checks on the same databases
------------------------------------------

- Flat timing (``make flat-timing``): ``FLATTIMING PASS: func slow, worst
  setup 9.8 ps, worst hold 1.3 ps``; ``func fast, ... worst hold 4.1 ps``;
  ``shift slow, ... worst hold 15.0 ps``; ``shift fast, ... worst hold 4.1
  ps``. Quadrant loops at SS as in the table above; samples into the output
  strip: hold +50.4 ps (X) and +44.7 ps (Y) at SS, +11.6 ps and +11.2 ps at
  FF.
- Clock report (``make clock-report``): ``CLOCKTREE PASS: slow, insertion
  509.1 to 582.4 ps`` (core spread 73.3 ps, register clock 516.2 to 555.1
  ps, port registers 515.8 to 552.6 ps, 24.7 ps from their mean 527.9 ps);
  ``CLOCKTREE PASS: fast, insertion 291.4 to 374.8 ps`` (83.4 ps with the
  register clock, port registers 327.3 to 356.0 ps).
- The tile's views against flat timing (``make view-compare``):
  ``VIEWCOMPARE PASS: 132 comparisons within 5 ps``, the largest 2.6 ps
  (hold at SS in shift mode, scan out of the Y tiles); into X tile 7's
  loop: view +146.8 ps, flat +145.1 ps.
- The hand-off views against flat timing (``make handoff-compare``):
  ``HANDOFFCOMPARE PASS: 144 comparisons within 5 ps``, the largest 2.5 ps
  (setup at ``scan_en``, SS); the table by port class is in the
  integration notes.
- Scan shift of the eight top chains and of the tile's chain, the four-state
  run and the Vt mix at both levels, as in the table of steps.
- Vt report (``runs/vt-report.rst``): whole block TT leakage 1,082.58 uW
  before Vt recovery, 744.24 uW after; tile 33.03 to 12.53 uW; top's own
  cells 38.48 to 28.21 uW. After the build, ``make vt-report`` was run again
  on the same databases in a checkout of a6c68dc, whose script names the
  build's commit in the report (from ``build/signoff-logs/commit``, which
  ``make signoff`` writes since a6c68dc and which was written here by hand
  from the release clone's ``HEAD``, ce38248, with ``release`` 1.2). Its
  figures and ``runs/vt-report.csv`` came out the same as the build's own;
  the committed report is that run's.

The committed views
-------------------

The tile's Liberty and insertion tables and the top's late and early
Liberty, resolved SDC of both modes, chip SDC and Vt table were committed
from this build after it (``views/``, listed under ``[[rebuilt]]`` in both
sign-off configurations). So ``make signoff`` of ce38248 compared the
abstracts only; on the release's own databases, ``signoff run --only
rebuilt`` with the new entries gave ``PASS rebuilt 7 of 7 items passed``
(tile) and ``PASS rebuilt 11 of 11 items passed`` (top). The next ``make
signoff`` compares them all.

Against release 1.1
-------------------

=====================================  ===============================  ===============================
Figure                                 Release 1.1 (3a915aa)            Release 1.2 (ce38248)
=====================================  ===============================  ===============================
Steps passed within the command        12 of 13 (sign-off run again)    15 of 15
Wall time                              4 h 55 min                       3 h 45 min
Tile sign-off                          PASS, 28; setup +1.4, hold +4.7  PASS, 29; setup +2.9, hold +4.7
Top sign-off                           PASS, 31 (rerun)                 PASS, 32
Top sign-off setup, SS                 +27.8 ps                         +9.8 ps
Top sign-off hold, SS and FF           +0.3 ps, +2.3 ps                 +1.3 ps, +4.1 ps
Top power, cell area                   224.5 mW, 3,996.7 um2            224.9 mW, 4,002.1 um2
Flat loops to X6, X7 (SS)              +28.9 ps, +31.7 ps               +163.5 ps, +145.1 ps
Boundary classes within 5 ps           44 of 120 (its own views)        132 of 132
Hand-off port classes within 5 ps      4 of 144 (its own views)         144 of 144
Clock report SS insertion, spread      492.7 to 575.5 ps, 82.8 ps       509.1 to 582.4 ps, 73.3 ps
Port registers from their mean, SS     21.8 ps                          24.7 ps
Whole block TT leakage                 1,079.8 to 742.8 uW              1,082.6 to 744.2 uW
Repeats in a second folder             tile only                        both levels, every stage
=====================================  ===============================  ===============================

Nothing that release 1.1 passed fails here. The top's setup margin at SS is
smaller (+9.8 against +27.8 ps), on a path from the ``core_rst_n`` input
into the register file, which the top's own sessions read at +27.4 ps: they
read the SDC before the extraction, so the SDC took its port budgets'
reference register from clock arrivals without wires
(``south_in_x[10]_reg``, 547.3 ps with them) where sign-off takes
``dac_data[2449]_reg`` (564.9 ps), and every clk input read 17.6 ps better
in the flow than at sign-off (design review row 45; fixed after the release
in 78cfd16, with which ``scripts/loop_report.tcl`` on this ``7_vt`` reads
sign-off's +9.8 ps). The port registers lie closer to the plan's 25 ps limit
(24.7 ps), after the port session gave four leaf drivers the SLVT flavor.

Layout
------

.. image:: img/release-1.2-top.png
   :height: 400

The routed top of this build (``7_vt``), written by ``scripts/layout_png.sh``.
