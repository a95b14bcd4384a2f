Top 12: the ports at reset and the register clock's edge, built again from RTL
==============================================================================

Three faults in the RTL and one in the hand-off constraints were mended in
f363d87 (with the hand-off comparison's second reading in c71cbe4 and the
bench's checks in 4aee93f), and both levels were built again from RTL in
one build folder on this machine with the flow of f363d87, unchanged since,
by the flow's own make targets and thread counts (tile 6, top 8), then
signed off at both levels. The tile's RTL did not change, and its build
repeated release 1.3's databases (by the hashes in the Vt report) and views
byte for byte; its extractions' hashes differ (each carries the date it was
written; other differences were not looked for).

The faults and their mends
--------------------------

- ``bvalid`` and ``rvalid`` were cleared only while both resets overlapped
  (``clear_responses = !rst_n & !core_sampled_n`` in ``txm_regfile``). From a
  power-up with the resets apart both flags kept their random value, and a
  master that holds ``bready`` low until its write is taken could never get a
  write in; a register reset alone kept a pending response. The register
  reset now clears both flags; a core reset alone still keeps a pending
  response, which is given.
- ``s_axis_tready`` saw only the frame buffer's reset, three edges behind
  the port register, so beats taken at the three edges after the one that
  samples a core reset (and one after a short release) were lost. The port's
  ``core_rst_n`` is now in the register's next state, as ``reset_busy`` has
  it for the AXI4-Lite port.
- ``reg_clk`` was the output of a flop on ``clk``. In RTL simulation its edge
  came after the core flops of the same edge had taken their new values, so
  the register file read the core one edge early against the netlist: a
  write offered right after a core reset was taken one register cycle
  earlier than in the netlist, and a STATUS read at the edge that starts the
  line read RUNNING 1. The divider is now the phase register and a kit clock
  gate (``ICGx1``, enable ``!phase``, test enable ``scan_mode``) on ``clk``,
  whose edge falls in the same simulation step as ``clk``'s. The phase, the
  scan selection and the clock mux are unchanged; ``reg_clk`` is defined
  with ``-edges {1 2 5}`` (high for ``clk``'s high half). In the flow the
  gate takes the divider register's place at the early tap
  (``register_clock_gate`` in ``flow/top/setup.tcl``), and no flop is held
  off the scan chains any more.
- ``txm_chip.sdc`` gave the register ports' multicycles with neither
  ``-start`` nor ``-end``, which is right only for a master timed on ``clk``.
  With the master on its own register clock the hold check of
  ``s_axil_arvalid`` fell at -1000 ps and ``s_axil_rvalid``'s setup ran
  from 1000 to 4000 ps. The inputs' lines now carry ``-end`` and the outputs'
  ``-start``.

Tests that failed before the mends and pass after them (RTL before
f363d87, with the new testbench; scratch copies of the new RTL with one
fault put back separate the faults):

===============================  ==========================================================
Fault                            Before the mend
===============================  ==========================================================
response clear                   register-port check: ``s_axil_bvalid expected 0, seen 1, 4
                                 edges after the register reset was sampled``; four-state:
                                 ``bvalid x rvalid x, not 0``, FOURSTATE FAIL
stream ready                     ``s_axis_tready 1`` after edges E, E + 1 and E + 2 of a
                                 core reset, and after a one-cycle release
register clock edge              every run: ``write offered at the core reset's release
                                 accepted at edge 842, not 844``; ``STATUS read at the
                                 edge that starts the line: RUNNING 1, not the 0 held
                                 before it``
chip multicycles                 ``make handoff-compare`` with the master on its register
                                 clock, release 1.3's views and the old chip SDC: 24 of
                                 144 comparisons 1000 ps apart
===============================  ==========================================================

The bench with these checks passes on the mended RTL (12 runs, 14.7 s), with
lines and branches at 100% and mutants 30 of 30 and control 20 of 20
(``signoff run signoff/txm.toml --only design,bench,coverage,mutants`` in
4aee93f); the four-state check passes.

The build
---------

One build folder, ``make tile-vt`` then ``make top-vt THREADS=8``, then the
steps of ``scripts/signoff.sh`` by hand in its order (hand-off, Vt mix,
sign-off of each level, flat timing, the view comparisons, the clock
report, the scan shift, four-state, Vt report). The top flow was stopped
once, in the port session's detailed route (the session ended), and
``make top-vt`` went on from that stage: make's stamps are by content, and
every earlier stage's database was kept.

===========================  ==========  ====================================================
Stage                        Wall time   What it did
===========================  ==========  ====================================================
Tile, RTL to ``8_vt``        4,628 s     databases and views equal to release 1.3's
Top synthesis to ``4_cts``   533 s       tree: core mean 511.8 ps, register clock 513.6 ps
                                         at SS
``5_route``                  6,051 s     loops X6 X7 Y6 Y7 +191.4 +121.6 +179.8 +139.3 at
                                         global route, +236.3 +192.9 +238.7 +235.8 after 30
                                         long nets went to M4 to M7; 0 violations
``6_final``, clock ECO       294 s       register clock's mean 496.6 ps against the target
                                         491.0 at SS, no delay buffer moved for it
Round 1 (``6_eco_1``)        5,725 s     hold -15.0 -> +12.0 ps, 964 cells added, 1,982
                                         nets routed, 0 violations
Rounds 2 and 3               309 s       nothing misses (hold +9.3 ps), each keeps its input
Port session (``6_eco_4``)   9,095 s     setup -30.1 ps at SS on 17 endpoints
                                         (``sym_data_y[151]_reg`` the worst) -> +11.8 ps by
                                         12 resizes (10 flavor, 2 up); one leaf driver to
                                         SLVT brings the port registers within 21.7 ps of
                                         their mean; detailed route of the whole top, 0
                                         violations
Last hold session            69 s        nothing misses at FF (+9.3 ps), keeps its input
Vt stage (``7_vt``)          263 s       10,018 cells to RVT (37.5%), setup +11.9 ps; GDS
===========================  ==========  ====================================================

The machine ran other jobs beside these stages (the tile's sign-off and CI
runs on clean clones among them), so the wall times do not compare with
release 1.3's (route 3,142 s, round 1 3,293 s). The port
session's resizes left it with cells to route again, and its detailed
route ran over the whole top as design review row 53 describes (47.6
and about 50 minutes for its first two iterations). Release 1.3's port session changed nothing. The register
clock's gate has the divider register's place at the early tap, and the
register clock's mean lay 1.8 ps from the core's after the tree.

Sign-off
--------

``signoff run signoff/txm_tile.toml --release`` on the tile's ``8_vt``:
SIGNOFF PASS, 29 passed (the lock, rebuilt 7 of 7 and record 14 of 14
included), 1,105 s; setup +5.3 ps at SS, hold +6.5 ps at FF, IR drop 0.34%,
10.76 mW, the figures of release 1.3.

``signoff run signoff/txm.toml --release -j 8`` on the top's ``7_vt``:
SIGNOFF PASS, 32 passed, 3,723 s. The record check compared the figures with
release 1.3's rows of ``runs/signoff.csv`` (within its 2%); the tool's last
lines::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_latency_cycles=10 bench_samples_per_cycle=96 synth_cells=13908 die_area_um2=1.4679e+05
      core_area_um2=1.4667e+05 cell_area_um2=4005.4 wire_length_um=7.4117e+05 power_mw=225.74 period_ns=1
      setup_slack_ns=0.011911 hold_slack_ns=0.004646 timed_endpoints=32494 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS txm: 32 passed; not applicable: frozen, antenna

=============  ==========================  ==========================  ==========================
Mode, check    SS                          TT                          FF
=============  ==========================  ==========================  ==========================
func setup     +11.9 (``core_rst_n`` into  +119.8                      +177.8
               the register file)
func hold      +4.6 (a scan input,         +14.8                       +9.1 (a scan input)
               ``seed_x[14]_reg/SI``)
shift hold     +28.4                       +16.1                       +9.1
=============  ==========================  ==========================  ==========================

Slack in ps (release 1.3: setup +25.0 at SS, hold +9.2 / +14.6 / +2.4 at
an SRAM input). IR drop 1.33% of the 2% share (VSS; VDD 1.20%), power
225.7 mW, cell area 4,005.4 um2 (release 1.3: 3,978.4), wire 741,169 um,
DRC 0 violations on the tool's 303 of 1,512 windows, LVS pass, port
registers within 20.3 ps of their mean at SS (the clocks check). The worst
setup is the port budget of ``core_rst_n`` into ``u_regfile.write_data``,
the path that the port session repaired.

A first try with ``--release --record`` together was refused by the tool
(it records in a run of its own), and a ``--record`` run beside the release
run was stopped by the machine's memory limit (out of memory, after 11 of
its checks). ``runs/signoff.csv`` was then renewed by ``signoff run
signoff/txm.toml --record --only
bench,size,design,exceptions,constrained,slack,power,routing`` and
``--only placement`` on the same databases, each into a folder of its own.

The project's checks on this build
----------------------------------

=================================  ============================================================
Check                              Result
=================================  ============================================================
Tile Vt mix, scan shift            PASS: SLVT 0.4%, RVT 84.4%; 2,034 flops shift clean
Top Vt mix                         PASS: SLVT 0.4%, RVT 37.5% of 26,693 cells
Flat timing, func                  PASS: SS setup +11.9 ps, hold +4.6 ps; FF hold +7.4 ps;
                                   loops X6 +186.6, X7 +190.9, Y6 +173.6, Y7 +162.1 ps
                                   (release 1.3: +178.0, +165.4, +108.3, +79.5)
Flat timing, shift                 PASS: SS hold +18.0 ps, FF hold +7.4 ps
Clock report                       PASS: SS 452.2 to 535.6 ps, core spread 83.4 ps,
                                   register clock 479.5 to 512.7 ps, port registers
                                   within 21.7 ps of their mean (489.0 ps); FF 270.4 to
                                   335.8 ps, spread 65.4 ps with the register clock
Tile views against flat timing     PASS: 132 of 132 within 5 ps, largest 4.4 ps (setup at
                                   SS in func mode, scan out of the Y tiles)
Hand-off views against flat        PASS: 288 of 288 within 5 ps (144 with the chip's
timing                             master on ``clk``, 144 on its register clock), largest
                                   3.1 ps (``scan_en`` setup, SS)
The two masters against each       PASS: 144 of 144 equal (``master_clocks.rpt``)
other
Scan shift of the top              PASS: 7 chains of 4,721 flops and one of 4,720, 9,506
                                   shift cycles
Four-state                         PASS
Vt report                          written (``runs/vt-report.rst``): whole block at TT
                                   743.5 uW after Vt recovery (1,085.4 uW before)
=================================  ============================================================

The flat Y loops read about 65 and 83 ps more than in release 1.3. At
global route Y7's loop read +139.3 ps, under the route stage's 150 ps
threshold, and its long nets went to M4 to M7 with the others; Y6's read
+179.8 ps, above it (design review row 54 names that dependence). Why Y6
reads more than in release 1.3 was not traced. The worst flat hold at SS is
+4.6 ps (release 1.3: +9.2).

.. image:: img/top-12-resets.png
   :height: 400

The routed top of this build (``7_vt``), written by ``scripts/layout_png.sh``
with the tile's abstract.

What this build is not
----------------------

It is not a release: it was not made by one ``make signoff`` of a fresh
clone, and no second build of it was compared. The hand-off views under
``views/txm`` are this build's (commit 36dc087); the tile's are release
1.3's, which this build wrote again byte for byte.
