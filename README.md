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

<img src="runs/img/release-1.1-top.png" alt="routed top, release 1.1" height="300"> <img src="runs/img/tile-route.png" alt="routed tile" height="150">

## Status

**Release 1.1 is commit 3a915aa, and it is signed off at both levels.** One
`make signoff` of it from a fresh clone into an empty folder built the tile
and the top from the RTL to GDS, ran `signoff run --release` on each with
the lock checked, and ran the project's checks, the hand-off views and the
Vt report (record `runs/release-1.1.rst`). `txm_tile` gives SIGNOFF PASS
(28 passed; `8_vt` is Tile 07 byte for byte) and `txm` SIGNOFF PASS
(31 passed, lock included). The build's own top sign-off step was killed by the kernel for
memory, since a second sign-off run had been started by hand beside it; its
command was run again alone on the same databases and gave that verdict.
So 12 of the 13 steps passed within the one command, and the thirteenth on
its rerun. Flat timing, the clock report, the scan shift of the eight
chains and the Vt mix pass on the release's databases. The first table's
figures are from the release 1.1 build unless a row says otherwise; bench
figures are from 19465f9.

Release 1.0 (commit 761ec2f, `runs/release-1.0.rst`) is the earlier
release; it is not signed off at the top. The runs between the two (Top 06
to Top 09, `runs/top-0[6-9]-*.rst`) reworked the top's tree and ECO stages.

**After release 1.1** the flow changed, and has not yet been built whole
and signed off (records `runs/view-01-boundary.rst` and
`runs/view-02-views.rst`; design review rows 35 to 42):

- The tile's timing views are characterized from the tile's own timing
  (`scripts/tile_views.tcl`): setup and hold over the clock pin's and the
  input's slew, with the checks at `north_in` in a pair conditioned on
  `last_tile`; clock to output over the clock pin's slew and the load, the
  late and the early path as two arcs. Each output's driver in the tile
  stands at its pin (`flow/tile/ports.tcl`). `make view-compare` sets the
  top's reading through the views beside flat timing for every class of
  path across a tile's edge: on release 1.1's top databases with the tile of
  build N1 (commit a1a2b33) and views of 401a61d, all 132 comparisons lie
  within 5 ps (largest 2.6 ps); release 1.1's own views part in 76 of 120.
  That tile alone gives SIGNOFF PASS (28 passed, setup +2.9 ps, hold
  +4.7 ps).
- The hand-off views are characterized the same way
  (`scripts/handoff_views.tcl`): a late and an early Liberty per corner,
  arcs on every port but seven (each named), the register clock's ports on
  `clk` with the chip's multicycles in `txm_chip.sdc`. `make
  handoff-compare` reads every port class through them as a chip would and
  flat: on release 1.1's databases 144 of 144 comparisons within 5 ps at SS
  and FF (largest 2.9 ps); release 1.1's views fail 140.
- Flat timing counts the port budgets from sign-off's reference register
  (`scripts/flat_reference.tcl`). The ECO and the Vt stage no longer add
  fixed gaps of 30 and 40 ps, and the tree and the ECO's clock balance read
  the tile's insertion from its view at each pin's slew.
- The placement fences take their members in the order of their names: two
  folders of this machine give the same top, DEF for DEF and log for log,
  from the floorplan through the tree at 8 threads. The top's route, ECO and
  Vt stage have not been run twice. The tile's whole flow, the detailed
  route included, gives the same DEF at every stage in two folders at 6
  threads (View 02); GDS files are now written without dates.
- Build N1, the first whole build of this flow (commit a1a2b33), showed the
  quadrant loop into X tile 7 met through the view at placement (+68.9 ps),
  after the tree (+37.6 ps) and on the global route's estimate (+20.2 ps),
  and missed by 104.2 ps after the detailed route, on two long nets that
  the global route had put on M3. The route stage now routes long nets of
  near-critical paths on M4 to M7 before the detailed route (commit
  61a831b); run on N1's tree, it left the loop into X tile 7 at +54.5 ps
  after the detailed route (X6 +125.0 ps). N1 itself ran without it, and its
  ECO rounds read the loop met on their estimates and missed after their
  routes (-9.3, -47.7 and -1.0 ps; design review row 42, open). N1 had not
  left its ECO when this session ended; none of its checks ran.
- The abstracts are committed (`views/`) and listed under `[[rebuilt]]` at
  both levels; `make signoff` builds the tile's views with the tile and the
  hand-off ahead of the top's sign-off, and has fifteen steps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Samples per quadrature per polarization per cycle | 96 | 96 | bench `test=workload` |
| Latency, frame-buffer read to output | 11 cycles at most | 10 | bench `test=workload` |
| Bench, coverage, mutants (tile and top) | pass, 90%, 85%/70% | pass | `make ci`; release 1.1 sign-off |
| Tile cells | about 22,000 (25 taps planned) | 24,833 at 19 taps | Tile 01, release 1.1 |
| Tile die area | 5,800 um2 | 5,773 um2 | release 1.1 (= Tile 07) |
| Tile routed setup and hold, sign-off | met at SS and FF | setup +1.4 ps SS, hold +4.7 ps FF | release 1.1 (= Tile 07) |
| Tile clock insertion | 150 ps planned inside the tile | 210.4 ps at SS with the drive of its own constraints; 186.5 ps behind a 12 ps clock pin slew, as inside the top | Tile 07; View 01 |
| Tile whole sign-off run | SIGNOFF PASS | SIGNOFF PASS on `8_vt` (28 passed, lock included) | release 1.1 |
| Tile Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.4%, RVT 83.9% | release 1.1 |
| Tile TT leakage, workload | reported | 12.4 uW (before Vt recovery 32.9 uW) | release 1.1, `runs/vt-report.rst` |
| Tile IR drop at the top's landings | 1% (tile share of 3%) | 0.365% | release 1.1 |
| Top outline | a rectangle about twice as tall as it is wide | 242.88 x 600.96 um, 2.47 to 1: **open**; the tile's 83.52 x 69.12 um, eight high in each column, sets the height | release 1.1 |
| Top die area | 148,000 um2 | 145,961 um2 | release 1.1 |
| Top routed setup, sign-off | met at SS | +27.8 ps (SS) | release 1.1 |
| Top routed hold, sign-off | met at every corner | +0.3 ps (SS, clk to the register clock), +2.3 ps (FF) | release 1.1 |
| Flat timing, func | met | SS: setup +21.5 ps, hold +0.3 ps; FF: hold +2.3 ps; loops to X6 +28.9 ps, X7 +31.7 ps, Y7 +145.2 ps (SS) | release 1.1 |
| Flat timing, shift | met | SS: hold +11.6 ps; FF: hold +2.3 ps | release 1.1 |
| Clock insertion and skew across the hierarchy | 600 ps, 100 ps, port registers 25 ps | SS: 575.5 ps, spread 82.8 ps, port registers 21.8 ps from their mean; FF: spread 83.3 ps with the register clock, port registers 16.8 ps | release 1.1 |
| Top Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.5%, RVT 37.7% | release 1.1 |
| Top equivalence, RTL comparison, grid, IR drop, LVS, DRC | pass | pass (IR drop 1.53% of 2%) | release 1.1 |
| Top slew and capacitance, clock pin slew, sign-off | 320 ps, 60 ps at TT | pass | release 1.1 |
| Top TT leakage of its own cells, workload | reported | 28.4 uW (before Vt recovery 38.4 uW) | release 1.1, `runs/vt-report.rst` |
| Whole block TT leakage, workload | reported | 743 uW (before Vt recovery 1,080 uW) | release 1.1, `runs/vt-report.rst` |
| Top power, workload | reported | 224.5 mW | release 1.1 |
| Top whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (31 passed, lock included), cell area 3,996.7 um2 | release 1.1, step run again alone |
| Scan chains of the top | eight chains through every flop | 7 x 4,721 and 4,720 flops on `7_vt`, shift clean | release 1.1 |

Closed: the specification and interface, the review table, the reference model,
the RTL at full size (frozen at 0837e1a; the tile chains were linked in the RTL
afterwards, see the specification), both benches with coverage and mutants,
the four-state check, the tile's flow to GDS with its Vt recovery, the top's
flow to GDS with its ECO stage, the project's checks of the hierarchy (flat
timing with the nets across tile pins joined, clock insertion and skew, scan
trace and shift), the hand-off views and the Vt report, and release 1.1:
SIGNOFF PASS at both levels from one clean build, with the project's checks
passing on its databases.
Open: the outline's aspect ratio (2.47 to 1 against about 2 to 1, table
above). The top's placement differs from one build folder to another (four
builds of one flow, four placements: 37,082.4, 37,085.1, 37,083.3 and
release 1.1's 37,081.4 um of displacement), so a rebuild of release 1.1 in
another folder gives another top; the tile rebuilds byte for byte. The
tile's timing view of release 1.1 reads paths into the tiles better than
flat timing (76 of 120 boundary comparisons more than 5 ps apart on its
databases); release 1.1's flow made up for it with fixed gaps, and flat
timing is the check that passes there. The tile with its drivers at the
pins and the views characterized since then agree with flat timing on
release 1.1's top (132 of 132 within 5 ps), and so do the new hand-off
views (144 of 144); neither has been built whole with a top closed on them
yet, so no release carries them: release 1.2 is next. `signoff/pending` holds no row.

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
| `make signoff` | every level from a clean checkout to GDS, `signoff run --release` on each, the project's checks (the comparisons of the tile's and the hand-off views with flat timing among them since release 1.1, 15 steps), the hand-off views and the Vt report (release 1.1: 4 h 55 min, tile 6 threads, top 8, signoff -j 8; release 1.0: 4 h 10 min) |
| `make tile-check top-check` | floorplan and scan targets on the placed databases |
| `make fourstate` | four-state run of the top's control outputs after each reset |
| `make scan-shift` | shift simulation through the placed tile's scan chain |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases` |

`build/` holds every result and is not committed.
