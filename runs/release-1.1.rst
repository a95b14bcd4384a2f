Release 1.1: one clean ``make signoff`` of commit 3a915aa
=========================================================

Commit 3a915aa of the main branch was cloned into an empty folder beside the
lock's folder, so that sign-off's lock check runs, with an empty build
folder, and built with one command::

    make signoff        # scripts/signoff.sh: tile 6 threads, top 8, signoff -j 8

It ran from 02:53 to 07:48 UTC (17,699 s, 4 h 55 min) UTC. Development runs of later work (timing
sessions of one thread, a few placement and tree runs of 6 and 8 threads,
one CI run) shared the machine with it; thread counts of the build were its
own, so they change its times and not its results.

Every step's verdict and wall time, as ``scripts/signoff.sh`` wrote them to
``build/signoff-logs/verdicts``:

==================  =======  =========  ==================================================
Step                Verdict  Wall time  What it gave
==================  =======  =========  ==================================================
tile-flow           PASS     1,368 s    tile from RTL to ``8_vt`` and its GDS
tile-signoff        PASS     321 s      ``signoff run --release``: SIGNOFF PASS, 28 passed
tile-vt-mix         PASS     1 s        SLVT 0.4%, LVT 15.7%, RVT 83.9% of 27,085 cells
tile-scan-shift     PASS     73 s       one chain of 2,034 flops shifts clean
top-flow            PASS     12,381 s   top from RTL through the ECO and Vt stages to ``7_vt``
top-vt-mix          PASS     12 s       SLVT 0.5%, LVT 61.8%, RVT 37.7% of 26,580 cells
top-signoff         FAIL     1,024 s    killed by the kernel for memory, see below
flat-timing         PASS     1,263 s    func and shift at SS and FF, see below
clock-report        PASS     771 s      SS insertion 492.7 to 575.5 ps, FF 278.6 to 361.9 ps
top-scan-shift      PASS     885 s      8 chains (7 x 4,721 and 4,720 flops), 9,506 cycles
fourstate           PASS     0 s        control outputs known after each reset
handoff             PASS     414 s      ``build/handoff``: GDS, LEF, Liberty, netlists, SPEF, SDC, Vt table
vt-report           PASS     215 s      ``runs/vt-report.rst`` and ``.csv``, committed from this build
==================  =======  =========  ==================================================

The top's sign-off step failed for memory, not on the design. A second,
separate ``signoff run signoff/txm.toml --record`` had been started by hand
beside it, to renew ``runs/signoff.csv`` early; the two runs' DRC passes
with the flat timing sessions of the build took the machine's 47 GB, and
the kernel killed the build's sign-off process (a Python of 11.9 GB) after
its power check, 1,024 s in. The by-hand run was stopped, and the step's
own command was run again, alone, in the same clone and build folder on the
same final databases::

    signoff run signoff/txm.toml --release -j 8

It gave ``SIGNOFF PASS txm: 31 passed; not applicable: frozen, antenna,
rebuilt`` (exit 0; 07:06 to 07:55 UTC, beside the build's last steps), its report in ``build/signoff/txm``, where
the step would have written it. So 12 of the 13 steps passed within the one
command, and the thirteenth on its rerun on the same databases.

Tile: SIGNOFF PASS
------------------

``signoff run signoff/txm_tile.toml --release`` on ``8_vt``: SIGNOFF PASS,
28 passed (the lock included); not applicable: frozen, macros, antenna,
rebuilt, levels, faults. Setup +1.4 ps at SS, hold +4.7 ps at FF, IR drop
0.365% fed at the top's landings, power 10.68 mW, die 5,772.9 um2, cell area
3,511.2 um2. ``8_vt`` is the database of record Tile 07, byte for byte, as
in release 1.0 and the C10 trial. A ``--record`` run of the tile on it left
``runs/signoff.csv`` unchanged.

Top: SIGNOFF PASS
-----------------

``signoff run signoff/txm.toml --release`` on ``7_vt`` (the step's command,
run again alone): SIGNOFF PASS, 31 passed, the lock, levels (the tile's run
in the same build folder), record (within 2% of ``runs/signoff.csv``),
equivalence, the RTL comparison, grid, IR drop, LVS, DRC, slack, clocks,
electrical and the rest among them; not applicable: frozen, antenna, rebuilt.
The tool's last lines::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_latency_cycles=10 bench_samples_per_cycle=96 synth_cells=13926 die_area_um2=1.4596e+05
      core_area_um2=1.4582e+05 cell_area_um2=3996.7 wire_length_um=7.553e+05 power_mw=224.51 period_ns=1
      setup_slack_ns=0.027756 hold_slack_ns=0.000251 ...
    SIGNOFF PASS txm: 31 passed; not applicable: frozen, antenna, rebuilt

Setup +27.8 ps at SS (func), hold +0.3 ps at SS (func; a path between clk
and the register clock) and +2.3 ps at FF; IR drop 1.53% of the 2% share;
power 224.5 mW; die 145,961 um2; cell area 3,996.7 um2; wire 755,296 um.

``runs/signoff.csv`` is renewed from this build: after the rerun, ``signoff
run signoff/txm.toml --record --only
bench,size,design,placement,power,slack,constrained,exceptions,routing`` on
the same databases wrote all 14 of the top's figures (the whole ``--record``
run beside the build had been stopped, above); the tile's ``--record`` run
left its 12 rows unchanged.

The top's placement and ECO
---------------------------

The top's detailed placement came out apart from the earlier builds of the
same flow once more: total displacement 37,081.4 um, 3,433 cells mirrored
(Top 07 37,082.4 um and 3,434; the C10 trial 37,085.1 and 3,433; the build
of the same commit before this one 37,083.3 and 3,432). The route left no
marker (2,717 s).

The quadrant loops into the last two tiles of each column, as the ECO read
them through the tile's view with its 40 ps gap:

===================  ===========  ===========  ===========  ===========
ECO round            X6 (ps)      X7 (ps)      Y6 (ps)      Y7 (ps)
===================  ===========  ===========  ===========  ===========
1, on the route      +105.7       +90.2        +147.3       +149.6
2                    +36.8        +20.5        +140.5       +142.6
3 (kept round 2's)   +36.4        +20.1        +140.5       +142.6
Vt stage, before     +36.9        +20.1        +140.5       +142.6
===================  ===========  ===========  ===========  ===========

No round repaired a loop: each read it above the repair's 20 ps margin.
X tile 7's loop read 90.2 ps on the route's extraction and 20.5 ps on the
first round's own (why it moved 70 ps was not traced). The second round
changed one cell and routed it (2,866 s); the third found nothing to change;
the port-path session (``6_eco_4``) gave three leaf drivers of the logic
strip the SLVT flavor (farthest port register 21.8 ps from the mean at SS)
and resized 24 cells on the inputs' paths (2,837 s); the last hold session
found no register input under zero hold at FF (+2.5 ps) and kept its input.

The project's checks on the same databases
------------------------------------------

- Flat timing (``make flat-timing``): ``FLATTIMING PASS: func slow, worst
  setup 21.5 ps, worst hold 0.3 ps``; ``func fast, ... worst hold 2.3 ps``;
  ``shift slow, ... worst hold 11.6 ps``; ``shift fast, ... worst hold 2.3
  ps``. Quadrant loops at SS: into X6 +28.9 ps, X7 +31.7 ps, Y6 +133.1 ps,
  Y7 +145.2 ps; samples into the output strip: hold +43.2 ps (X) and +29.0
  ps (Y) at SS, +8.3 ps and +6.4 ps at FF.
- Clock report (``make clock-report``): ``CLOCKTREE PASS: slow, insertion
  492.7 to 575.5 ps`` (core spread 82.8 ps, register clock 495.7 to 533.6
  ps, port registers 511.2 to 544.8 ps, 21.8 ps from their mean);
  ``CLOCKTREE PASS: fast, insertion 278.6 to 361.9 ps`` (83.3 ps with the
  register clock, port registers 16.8 ps from their mean).
- Scan shift of the eight top chains and of the tile's chain, and the Vt mix
  at both levels, as in the table of steps.
- Vt report (``runs/vt-report.rst``): whole block TT leakage 1,079.77 uW
  before Vt recovery, 742.83 uW after; tile 32.86 to 12.42 uW; top's own
  cells 38.39 to 28.44 uW.

Against the build of the same commit before this one
-----------------------------------------------------

A build of 3a915aa from a fresh clone into an empty folder, run before this
one on the same machine, passed all 13 steps in 3 h 07 min. Its figures and
this build's:

=====================================  ===============================  ===============================
Figure                                 Earlier build                    This build
=====================================  ===============================  ===============================
Tile ``8_vt``                          Tile 07 byte for byte            Tile 07 byte for byte
Top detailed placement                 37,083.3 um, 3,432 mirrored      37,081.4 um, 3,433 mirrored
ECO round 1, loop to X7 (view + gap)   -60.5 ps, repaired to +53.3      +90.2 ps, nothing to repair
ECO rounds 2 and 3                     nothing to change                round 2 one cell, round 3 none
top-flow wall time                     8,225 s                          12,381 s
Tile sign-off                          SIGNOFF PASS, 28 passed          SIGNOFF PASS, 28 passed
Top sign-off                           SIGNOFF PASS, 31 passed          SIGNOFF PASS, 31 passed (rerun)
Top sign-off setup, SS                 +14.1 ps                         +27.8 ps
Top sign-off hold                      +1.6 ps                          +0.3 ps SS, +2.3 ps FF
Top power                              224.46 mW                        224.51 mW
Top cell area                          4,005.3 um2                      3,996.7 um2
Flat func SS setup, hold               +15.3 ps, +1.6 ps                +21.5 ps, +0.3 ps
Flat func FF hold                      +2.2 ps                          +2.3 ps
Flat loops to X7, X6 (SS)              +82.9 ps, +116.3 ps              +31.7 ps, +28.9 ps
Tile X samples to the strip, hold SS   +29.2 ps                         +43.2 ps
Clock report SS insertion              477.6 to 564.7 ps                492.7 to 575.5 ps
Clock report SS core spread            87.1 ps                          82.8 ps
Port registers at SS                   29.0 ps wide                     33.6 ps wide, 21.8 from the mean
Clock report FF insertion              280.0 to 360.1 ps                278.6 to 361.9 ps
Top Vt mix                             SLVT 0.4%, RVT 37.5%             SLVT 0.5%, RVT 37.7%
Whole block TT leakage                 1,079.7 to 742.5 uW              1,079.8 to 742.8 uW
=====================================  ===============================  ===============================

The tile agrees exactly. Every top figure differs, since the two builds
placed the top apart and everything after placement followed from that;
both close.

Layout
------

.. image:: img/release-1.1-top.png
   :height: 400

The routed top of this build (``7_vt``), written by ``scripts/layout_png.sh``.
