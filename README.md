# Tyrone-TXM

Tyrone-TXM is the dual-polarization 16QAM symbol mapper and pulse shaper of a
400G coherent DSP transmitter. It takes 62 four-bit symbols per polarization per
cycle from the FEC encoder over AXI4-Stream, buffers them by 256-cycle
superframe in four SRAMs, inserts training symbols and pilots, maps them to
differentially encoded 16QAM, and shapes them with a 19-tap polyphase
root-raised-cosine filter at 3/2 samples per symbol. It sends 96 I and 96 Q
samples per polarization per cycle (3,072 bits) to the DAC interface, on ASAP7
at 1.0 GHz. Sixteen copies of one hardened tile (`txm_tile`) sit in two
columns of the top (`txm`).

<img src="runs/img/release-1.3-top.png" alt="routed top, release 1.3" height="300"> <img src="runs/img/tile-route.png" alt="routed tile" height="150">

## Status

**Main at 36dc087 (the commits after it change documents and records only)
is built again from RTL and signed off at both levels:
`txm_tile` and `txm` give SIGNOFF PASS on this build (record
`runs/top-12-resets.rst`, runs row P12). Release 1.3 (a4ddfb1) is the last
release.** After release 1.3 the RTL mends three faults at the ports, and
the chip's constraints one:

- the register reset clears pending AXI4-Lite responses (`bvalid`,
  `rvalid`), which before were cleared only while both resets overlapped,
  so a power-up with the resets apart could leave a response that no master
  asked for;
- `s_axis_tready` falls right after the edge that samples a core reset,
  where before it stayed high for three more edges and the beats taken then
  were lost;
- the register clock comes from `clk` through a clock gate, so that RTL
  simulation reads the core domain at the common edge as the netlist does
  (with a flop's output as the clock it read one edge early);
- `txm_chip.sdc` counts the register ports' multicycles in `clk` periods at
  both ends (`-end` on inputs, `-start` on outputs), so they hold with the
  chip's master on `clk` or on its own register clock.

Each has a test that failed before its mend (bench runs `power_up` and
`reset_timing` and edge-exact checks of the register port, `s_axis_tready`
and STATUS in every run, the four-state check from a power-up with the
resets apart, and a second chip reading in `make handoff-compare`). Both
levels were then built from RTL in one build folder on this machine with
the flow's own make targets and thread counts (flow of f363d87, unchanged
since). The tile's RTL did not change and its build repeated release 1.3's
databases (by hash) and views byte for byte; its extractions' hashes differ
(each carries the date it was written; other differences were not looked
for): `txm_tile` gives SIGNOFF
PASS (29 passed, `--release`). The top was laid out again from synthesis: `txm`
gives SIGNOFF PASS (32 passed, `--release`, lock, levels, record and rebuilt 11 of 11 included). Flat timing, the clock report, both comparisons of
timing views with flat timing, the scan shift of the eight chains, the
four-state run and the Vt mix pass on its databases. The hand-off views
under `views/txm` are this build's (36dc087). The first table's figures are
from this build (P12) unless a row says otherwise; bench figures are from
4aee93f.

This build is not a release: it was not made by one `make signoff` from a
fresh clone, and no second build of it was compared. Release 1.3 is commit
a4ddfb1, signed off at both levels from one clean build at the outline of
about two to one (record `runs/release-1.3.rst`); its RTL is the one before
these mends.

What release 1.3 brings over release 1.2 (ce38248, `runs/release-1.2.rst`):

- The outline (physical plan; Tile 08 and Top 10,
  `runs/tile-08-outline.rst` and `runs/top-10-outline.rst`): the tile is 110
  row pairs tall and as wide as 58% of its core allows on the 0.96 um
  landing grid, so that a tile and an 8.64 um row channel stack at twelve
  landing pitches; the strips keep release 1.2's widths. The floorplan check
  holds the top's ratio to 1.9 to 2.1.
- The neighbour links' hold budget is split at 20 ps between the tiles'
  outputs and inputs, since the exchange registers along the longer
  north and south edges hang on long leaf wires (design review row 47); the
  tile's ECO reads hold at FF in a session of the fast corner for each mode
  (row 48).
- The later ECO rounds of the top mend hold and slew by flavor swaps, which
  need no new wire, and write their database with no route when that
  suffices (row 53): the top flow takes 2 h 3 min, against 3 h 39 min with a
  detailed route of the whole top in each round.
- The fixes of rows 44 and 45 are built whole for the first time: the
  hand-off ran no ECO stage again, and the flow's setup at SS reads as
  sign-off's (+25.0 ps both; release 1.2: +27.4 in the flow, +9.8 at
  sign-off).

Release 1.2 (ce38248), 1.1 (3a915aa, `runs/release-1.1.rst`) and 1.0
(761ec2f, `runs/release-1.0.rst`) are the earlier releases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Samples per quadrature per polarization per cycle | 96 | 96 | bench `test=workload` |
| Latency, frame-buffer read to output | 11 cycles at most | 10 | bench `test=workload` |
| Bench, coverage, mutants (tile and top) | pass, 90%, 85%/70% | pass (top: 12 runs, lines and branches 100%, mutants 30/30 and 20/20) | `make ci`; P12 sign-off; 4aee93f |
| Tile cells | about 22,000 (25 taps planned) | 24,833 at 19 taps | Tile 01, release 1.3 |
| Tile die area | 5,800 um2 | 5,748 um2 (95.04 x 60.48 um) | P12 (equal to release 1.3) |
| Tile routed setup and hold, sign-off | met at SS and FF | setup +5.3 ps SS, hold +6.5 ps FF | P12 (equal to release 1.3) |
| Tile clock insertion | 150 ps planned inside the tile | 200.5 ps mean at SS behind a 4 ps clock pin slew, 202.8 ps at 12 ps (the tile's insertion table) | P12 (equal to release 1.3) |
| Tile whole sign-off run | SIGNOFF PASS | SIGNOFF PASS on `8_vt` (29 passed, lock and record included) | P12, `--release` |
| Tile Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.4%, RVT 84.4% | P12 (equal to release 1.3) |
| Tile TT leakage, workload | reported | 12.5 uW (before Vt recovery 33.2 uW) | P12, `runs/vt-report.rst` |
| Tile IR drop at the top's landings | 1% (tile share of 3%) | 0.34% | P12 (equal to release 1.3) |
| Top outline | a rectangle about twice as tall as it is wide | 265.92 x 552.00 um, **2.08 to 1** (release 1.2: 242.88 x 600.96 um, 2.47 to 1) | P12, release 1.3 |
| Top die area | 148,000 um2 | 146,788 um2 | P12, release 1.3 |
| Top routed setup, sign-off | met at SS | +11.9 ps (SS; `core_rst_n` into the register file), +119.8 ps (TT), +177.8 ps (FF) | P12 (release 1.3: +25.0 ps) |
| Top routed hold, sign-off | met at every corner | +4.6 ps (SS), +14.8 ps (TT), +9.1 ps (FF); shift +28.4, +16.1, +9.1 ps | P12 (release 1.3: +9.2, +14.6, +2.4 ps) |
| Flat timing, func | met | SS: setup +11.9 ps, hold +4.6 ps; FF: hold +7.4 ps; loops to X6 +186.6 ps, X7 +190.9 ps, Y6 +173.6 ps, Y7 +162.1 ps (SS) | P12 |
| Flat timing, shift | met | SS: hold +18.0 ps; FF: hold +7.4 ps | P12 |
| Tile view against flat timing, every boundary class | within 5 ps, setup SS, hold SS and FF | 132 of 132, largest 4.4 ps | P12, `make view-compare` |
| Hand-off views against flat timing, every port class | within 5 ps at SS and FF | 288 of 288 (the chip's master on `clk` and on its register clock), largest 3.1 ps (`scan_en` setup, SS); the two masters equal in 144 of 144 | P12, `make handoff-compare` |
| Clock insertion and skew across the hierarchy | 600 ps, 100 ps, port registers 25 ps | SS: 452.2 to 535.6 ps, core spread 83.4 ps, port registers within 21.7 ps of their mean; FF: 270.4 to 335.8 ps, spread 65.4 ps with the register clock | P12 |
| Top Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.4%, RVT 37.5% | P12 |
| Top equivalence, RTL comparison, grid, IR drop, LVS, DRC | pass | pass (IR drop 1.33% of 2%; DRC on the tool's 303 sampled windows) | P12 |
| Top slew and capacitance, clock pin slew, sign-off | 320 ps, 60 ps at TT | pass | P12 |
| Top TT leakage of its own cells, workload | reported | 28.7 uW (before Vt recovery 38.8 uW) | P12, `runs/vt-report.rst` |
| Whole block TT leakage, workload | reported | 743 uW (before Vt recovery 1,085 uW) | P12, `runs/vt-report.rst` |
| Top power, workload | reported | 225.7 mW | P12 (release 1.3: 225.6 mW) |
| Top whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (32 passed, lock, levels, record and rebuilt included), cell area 4,005.4 um2 | P12, `--release` |
| Scan chains of the top | eight chains through every flop | 7 x 4,721 and 4,720 flops on `7_vt`, shift clean | P12 |
| Two builds of one commit | the same result | every database, netlist, extraction, GDS and view of both levels byte for byte (6 threads tile, 8 top); P12 was built once (its tile equals release 1.3's) | release 1.3 and its build B |

Closed: the specification and interface, the review table, the reference model,
the RTL at full size (frozen at 0837e1a; the tile chains were linked in the RTL
afterwards, see the specification), both benches with coverage and mutants,
the four-state check, the tile's flow to GDS with its Vt recovery, the top's
flow to GDS with its ECO stage, the project's checks of the hierarchy (flat
timing with the nets across tile pins joined, clock insertion and skew, scan
trace and shift), the timing views of the tile and of the hand-off against
flat timing, the hand-off views and the Vt report, a build that repeats on
this machine, the outline at about two to one (2.08 to 1), release 1.3:
SIGNOFF PASS at both levels from one clean build, with the project's checks
passing on its databases; and after it the ports at reset, the register
clock's edge in RTL simulation and the chip's register-port multicycles,
each with a test that failed before its mend, built from RTL and signed
off at both levels (P12).

Open:

- Main after release 1.3 (the mends above) is built and signed off once
  (P12), not released: no `make signoff` of a fresh clone of it and no
  second build were run.
- The build has been repeated in two folders of this machine only, not on
  another machine.
- An ECO round that inserts or resizes a cell still routes the whole top
  (about 50 minutes; design review row 53). In release 1.3 the later rounds
  needed flavor swaps only; in P12 the port session resized 12 cells and
  its detailed route took 9,095 s in all. Probed after the release
  (`runs/top-11-probes.rst`, scripts under `runs/probes`, outside the build
  and CI, run at 85dc610 on release 1.3's databases): the router's first two iterations sweep the
  whole die however few nets keep their guides, so clearing the others' guides
  does not shorten it; routing only the region of a change was not tried.
- The top's Y quadrant loops had less margin in release 1.3 than in release
  1.2 (flat Y7 +79.5 ps against +127.3 ps; P12 +162.1 ps). Traced after the
  release (design review row 54,
  `runs/top-11-probes.rst`): the loop read +163.5 ps at global route, above
  the route stage's 150 ps threshold for moving long nets to M4 to M7, and the
  router put its three long nets on M3, which the extraction reads 65.5 ps
  slower (78.1 ps with the buffer behind the first). The margin of a path
  above that threshold depends on the router's layer choice; the flow is
  unchanged.
- Timing through the SRAMs rests on their typical-only model with a 10%
  derate and is an estimate (release 1.3's worst hold at FF, +2.4 ps, was
  at an SRAM input; P12: the worst hold at FF is +9.1 ps on a scan input).

`signoff/pending` holds no row.

## Documents

- `doc/specification.rst`: behaviour, pipeline, resets and sizes
- `doc/interface.rst`: ports, registers and the cases where requests meet
- `doc/plan.rst`: floorplan, clocking, power grid and budgets
- `doc/integration.rst`: what the chip provides around the block
- `doc/design_review.rst`: review findings and what covers each
- `doc/verification.rst`: model, benches, mutants and what is not verified
- `runs/runs.rst`: the runs and their records

## Tools

The flow uses Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts where it is installed (`$FLOW_HOME/platforms/asap7`).
Sign-off is the installed `signoff` command. Only its SIGNOFF PASS counts as
signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants at both levels, the four-state run, the tile through global placement with the floorplan check, and the early constraint checks of both levels |
| `make tile-vt` | tile from RTL to the routed, Vt-recovered `8_vt` database and its GDS (`build/txm_tile`) |
| `make top-route` | top from RTL to `6_final` with the tile's views from `8_vt` (`build/txm`) |
| `make top-eco top-vt` | the ECO on the routed top: sessions of one corner for the clock (`6_eco_a` at SS: clock groups with both strips' port registers weighed at FF, register clock, useful skew, clock pin slew, port registers; `6_eco_b` at FF: shift mode's register clock; each repairs hold between clk and the register clock), three rounds of slew, setup and hold repair with incremental routes (`6_eco_1`, `6_eco_2`, `6_eco_3`; the later two mend by flavor swaps first and write with no route when that suffices; long clock nets on M6 and M7, long signal nets on M4 to M7), a session at SS on the port paths (`6_eco_4`: late port register leaves, setup with a 5 ps margin), and delay cells for what still misses hold at FF (`6_eco`); then its Vt recovery and GDS (`7_vt`) |
| `make flat-timing clock-report top-scan-shift` | flat timing, clock insertion and skew, and the scan shift of the hierarchy |
| `make view-compare` | each class of path across a tile's edge read through the tile's view and flat, side by side (`build/hier/view_compare.rpt`); fails on a class more than 5 ps apart or missing |
| `make handoff` | GDS, LEF, late and early Liberty at SS, TT and FF, the chip's constraints for the block, netlists, SPEF, resolved SDC of both modes and the Vt table (`build/handoff`) |
| `make handoff-compare` | every port class of the hand-off views read as a chip reads them and flat, at SS and FF (`build/handoff/compare/handoff_compare.rpt`); fails on a class more than 5 ps apart or missing |
| `make vt-report` | Vt mix, TT leakage and slack of tile, top and the whole block before and after Vt recovery (`runs/vt-report.rst`) |
| `make signoff` | every level from a clean checkout to GDS, `signoff run --release` on each, the project's checks (the comparisons of the tile's and the hand-off views with flat timing among them, 15 steps), the hand-off views and the Vt report (release 1.3: 3 h 51 min, tile 6 threads, top 8, signoff -j 8; release 1.2: 3 h 45 min); it records its commit, and `RELEASE=<name>` if given, in `build/signoff-logs` for the Vt report |
| `scripts/repeat_compare.sh A B OUT` | compares one level's folders of two builds stage by stage: databases by bytes (else by DEF), netlists, extractions, GDS, views and masked logs (`OUT/compare.txt`); fails on any difference or missing file |
| `make tile-check top-check` | floorplan and scan targets on the placed databases |
| `make fourstate` | four-state run of the top's control outputs after each reset |
| `make scan-shift` | shift simulation through the placed tile's scan chain |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases` |

`build/` holds every result and is not committed.
