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

<img src="runs/img/release-1.2-top.png" alt="routed top, release 1.2" height="300"> <img src="runs/img/tile-route.png" alt="routed tile" height="150">

## Status

**The outline at about two to one is set but not yet closed or released.**
From commit 2177840 the tile is 95.04 x 60.48 um and the top 265.92 x 552.00
um, 2.08 times as tall as it is wide (physical plan; records
`runs/tile-08-outline.rst` and `runs/top-10-outline.rst`). In a development
build of 2177840 the tile gives SIGNOFF PASS (28 passed; setup +5.3 ps at SS,
hold +6.5 ps at FF, die 5,748 um2), and the top was placed, routed clean and
taken through its ECO and Vt stages to `7_vt` (the flow's own reading at SS:
setup +25.2 ps, quadrant loops through the tile's views X7 +189.2 ps and Y7
+80.6 ps; hold +6.8 ps at FF; RVT 38.0%). Release
1.3 is the clean `make signoff` of this outline, which has not been run; until
it is, release 1.2 below is the signed-off build, at the old outline, and the
table below gives its figures.

**Release 1.2 is commit ce38248, and it is signed off at both levels.** One
`make signoff` of it from a fresh clone beside the lock's folder into an
empty build folder passed all 15 of its steps within the one command
(record `runs/release-1.2.rst`): `txm_tile` gives SIGNOFF PASS (29 passed,
lock included) and `txm` SIGNOFF PASS (32 passed, lock, levels and record
included); flat timing, the clock report, the comparison of the tile's views
with flat timing, the comparison of the hand-off views with flat timing, the
scan shift of the eight chains, the four-state run and the Vt mix pass on its
databases. A second build of the same commit in another folder gave every
database of both levels byte for byte, from synthesis through the detailed
route, the ECO and the Vt stage, and every view. The first table's figures
are from the release 1.2 build unless a row says otherwise; bench figures are
from 19465f9.

What release 1.2 brings over release 1.1 (3a915aa, `runs/release-1.1.rst`):

- The tile's timing views are characterized from the tile's own timing
  (`scripts/tile_views.tcl`, one corner a session): setup and hold over the
  clock pin's and the input's slew, with the checks at `north_in` in a pair
  conditioned on `last_tile`; clock to output over the clock pin's slew and
  the load, the late and the early path as two arcs. Each output's driver in
  the tile stands at its pin (`flow/tile/ports.tcl`). `make view-compare`
  sets the top's reading through the views beside flat timing for every
  class of path across a tile's edge: 132 of 132 within 5 ps on the
  release's databases, the largest 2.6 ps (release 1.1's views: 76 of 120
  over). The ECO and the Vt stage read the boundary through these views,
  with no fixed gap; the tree and the ECO's clock balance read the tile's
  insertion from its view at each pin's slew.
- The hand-off views are characterized the same way
  (`scripts/handoff_views.tcl`): a late and an early Liberty per corner,
  arcs on every port but seven (each named), the register clock's ports on
  `clk` with the chip's multicycles in `txm_chip.sdc`. `make
  handoff-compare` reads every port class through them as a chip would and
  flat: 144 of 144 within 5 ps at SS and FF, the largest 2.5 ps.
- The route stage routes long nets of near-critical paths on M4 to M7
  before the detailed route; the routed top entered the ECO with the
  quadrant loops met through the view (X tile 7 +117.2 ps; build N1 without
  it: -104.2 ps).
- The build repeats: the placement fences take their members in the order
  of their names, GDS files carry no date, and the release's two builds gave
  the same bytes at every stage. The released views, resolved constraints
  and Vt table of both levels are committed (`views/`, from the release
  build) and listed under `[[rebuilt]]`; a sign-off run compares them with
  what it built. They were committed after the build, so the release's own
  sign-off compared the abstracts only; `signoff run --only rebuilt` on its
  databases passes with every entry (7 of 7 at the tile, 11 of 11 at the
  top).
- `make signoff` has fifteen steps (the two comparisons and the hand-off
  among them).

Release 1.1 (3a915aa) and release 1.0 (761ec2f, `runs/release-1.0.rst`) are
the earlier releases. The runs between them and this one are
`runs/top-0[6-9]-*.rst`, `runs/view-01-boundary.rst` and
`runs/view-02-views.rst`.

After the release, two faults in the flow that the release's logs and
reports show were fixed; neither changed a result of the release:

- an ECO stage that keeps its input copied it with the input's date, so
  each later make ran ECO rounds 2 and 3 and the last hold session again at
  its own thread count (the hand-off step ran them at 2 threads; each kept
  its input again; design review row 44, 698af3e);
- the top's sessions read the SDC before the extraction, so the SDC took
  its port budgets' reference register from clock arrivals without wires
  and chose another one than sign-off: those sessions read every clk input
  17.6 ps better than sign-off (row 45, 78cfd16).

Neither fix has been built whole yet; `make signoff` of a later commit runs
them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Samples per quadrature per polarization per cycle | 96 | 96 | bench `test=workload` |
| Latency, frame-buffer read to output | 11 cycles at most | 10 | bench `test=workload` |
| Bench, coverage, mutants (tile and top) | pass, 90%, 85%/70% | pass | `make ci`; release 1.2 sign-off |
| Tile cells | about 22,000 (25 taps planned) | 24,833 at 19 taps | Tile 01, release 1.2 |
| Tile die area | 5,800 um2 | 5,773 um2 | release 1.2 |
| Tile routed setup and hold, sign-off | met at SS and FF | setup +2.9 ps SS, hold +4.7 ps FF | release 1.2 |
| Tile clock insertion | 150 ps planned inside the tile | 185.1 ps mean at SS behind a 4 ps clock pin slew, 187.4 ps at 12 ps (the tile's insertion table) | release 1.2 |
| Tile whole sign-off run | SIGNOFF PASS | SIGNOFF PASS on `8_vt` (29 passed, lock included) | release 1.2 |
| Tile Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.4%, RVT 84.0% | release 1.2 |
| Tile TT leakage, workload | reported | 12.5 uW (before Vt recovery 33.0 uW) | release 1.2, `runs/vt-report.rst` |
| Tile IR drop at the top's landings | 1% (tile share of 3%) | 0.37% | release 1.2 |
| Top outline | a rectangle about twice as tall as it is wide | release 1.2: 242.88 x 600.96 um, 2.47 to 1. From 2177840 on: 265.92 x 552.00 um, **2.08 to 1**, with the tile at 95.04 x 60.48 um; **open** until a release is built at it | release 1.2; Top 10 (development build) |
| Top die area | 148,000 um2 | 145,961 um2 | release 1.2 |
| Top routed setup, sign-off | met at SS | +9.8 ps (SS, `core_rst_n` into the register file) | release 1.2 |
| Top routed hold, sign-off | met at every corner | +1.3 ps (SS), +4.1 ps (FF) | release 1.2 |
| Flat timing, func | met | SS: setup +9.8 ps, hold +1.3 ps; FF: hold +4.1 ps; loops to X6 +163.5 ps, X7 +145.1 ps, Y6 +111.6 ps, Y7 +127.3 ps (SS) | release 1.2 |
| Flat timing, shift | met | SS: hold +15.0 ps; FF: hold +4.1 ps | release 1.2 |
| Tile view against flat timing, every boundary class | within 5 ps, setup SS, hold SS and FF | 132 of 132, largest 2.6 ps | release 1.2, `make view-compare` |
| Hand-off views against flat timing, every port class | within 5 ps at SS and FF | 144 of 144, largest 2.5 ps | release 1.2, `make handoff-compare` |
| Clock insertion and skew across the hierarchy | 600 ps, 100 ps, port registers 25 ps | SS: 509.1 to 582.4 ps, core spread 73.3 ps, port registers 24.7 ps from their mean; FF: 291.4 to 374.8 ps, spread 83.4 ps with the register clock | release 1.2 |
| Top Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.4%, RVT 37.7% | release 1.2 |
| Top equivalence, RTL comparison, grid, IR drop, LVS, DRC | pass | pass (IR drop 1.53% of 2%) | release 1.2 |
| Top slew and capacitance, clock pin slew, sign-off | 320 ps, 60 ps at TT | pass | release 1.2 |
| Top TT leakage of its own cells, workload | reported | 28.2 uW (before Vt recovery 38.5 uW) | release 1.2, `runs/vt-report.rst` |
| Whole block TT leakage, workload | reported | 744 uW (before Vt recovery 1,083 uW) | release 1.2, `runs/vt-report.rst` |
| Top power, workload | reported | 224.9 mW | release 1.2 |
| Top whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (32 passed, lock included), cell area 4,002.1 um2 | release 1.2 |
| Scan chains of the top | eight chains through every flop | 7 x 4,721 and 4,720 flops on `7_vt`, shift clean | release 1.2 |
| Two builds of one commit | the same result | every database, netlist, extraction, GDS and view of both levels byte for byte (6 threads tile, 8 top) | release 1.2 and its build B |

Closed: the specification and interface, the review table, the reference model,
the RTL at full size (frozen at 0837e1a; the tile chains were linked in the RTL
afterwards, see the specification), both benches with coverage and mutants,
the four-state check, the tile's flow to GDS with its Vt recovery, the top's
flow to GDS with its ECO stage, the project's checks of the hierarchy (flat
timing with the nets across tile pins joined, clock insertion and skew, scan
trace and shift), the timing views of the tile and of the hand-off against
flat timing, the hand-off views and the Vt report, a build that repeats on
this machine, and release 1.2: SIGNOFF PASS at both levels from one clean
build, with the project's checks passing on its databases.
Open: the outline at about two to one has no release yet. From 2177840 the
tile is 95.04 x 60.48 um and the top 265.92 x 552.00 um (2.08 to 1); the tile
gives SIGNOFF PASS on it (Tile 08), and the top's development build reached
`7_vt` (Top 10); what of the top's sign-off and the project's checks of the
hierarchy ran on it is listed in Top 10.
Its ECO rounds each run a detailed route over the whole top (57 minutes for
one delay cell in round 2, design review row 53), which makes a whole build
an hour and a half longer than release 1.2's. The committed views of both levels are those of
this development build, not of a release. The build has been repeated in two folders of this machine
only, not on another machine. The fixes of design review rows 44 and 45 ran in
that development build but not yet in a release build: kept ECO stages are
dated when made (698af3e; the hand-off's make ran no ECO stage again), and
the top's sessions read the extraction before the SDC (78cfd16). Without the latter, release 1.2's own
sessions took another reference register for the port budgets than
sign-off and read the worst setup at SS 17.6 ps better (+27.4 against
+9.8 ps, `core_rst_n` into the register file), so the ECO would not have
seen a miss of that size on an input path; sign-off and flat timing, which
pass, read the budgets right.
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
| `make top-eco top-vt` | the ECO on the routed top: sessions of one corner for the clock (`6_eco_a` at SS: clock groups with both strips' port registers weighed at FF, register clock, useful skew, clock pin slew, port registers; `6_eco_b` at FF: shift mode's register clock; each repairs hold between clk and the register clock), three rounds of slew, setup and hold repair with incremental routes (`6_eco_1`, `6_eco_2`, `6_eco_3`; long clock nets on M6 and M7, long signal nets on M4 to M7), a session at SS on the port paths (`6_eco_4`: late port register leaves, setup with a 5 ps margin), and delay cells for what still misses hold at FF (`6_eco`); then its Vt recovery and GDS (`7_vt`) |
| `make flat-timing clock-report top-scan-shift` | flat timing, clock insertion and skew, and the scan shift of the hierarchy |
| `make view-compare` | each class of path across a tile's edge read through the tile's view and flat, side by side (`build/hier/view_compare.rpt`); fails on a class more than 5 ps apart or missing |
| `make handoff` | GDS, LEF, late and early Liberty at SS, TT and FF, the chip's constraints for the block, netlists, SPEF, resolved SDC of both modes and the Vt table (`build/handoff`) |
| `make handoff-compare` | every port class of the hand-off views read as a chip reads them and flat, at SS and FF (`build/handoff/compare/handoff_compare.rpt`); fails on a class more than 5 ps apart or missing |
| `make vt-report` | Vt mix, TT leakage and slack of tile, top and the whole block before and after Vt recovery (`runs/vt-report.rst`) |
| `make signoff` | every level from a clean checkout to GDS, `signoff run --release` on each, the project's checks (the comparisons of the tile's and the hand-off views with flat timing among them, 15 steps), the hand-off views and the Vt report (release 1.2: 3 h 45 min, tile 6 threads, top 8, signoff -j 8; release 1.1: 4 h 55 min); it records its commit, and `RELEASE=<name>` if given, in `build/signoff-logs` for the Vt report |
| `scripts/repeat_compare.sh A B OUT` | compares one level's folders of two builds stage by stage: databases by bytes (else by DEF), netlists, extractions, GDS, views and masked logs (`OUT/compare.txt`); fails on any difference or missing file |
| `make tile-check top-check` | floorplan and scan targets on the placed databases |
| `make fourstate` | four-state run of the top's control outputs after each reset |
| `make scan-shift` | shift simulation through the placed tile's scan chain |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases` |

`build/` holds every result and is not committed.
