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

<img src="runs/img/top-route.png" alt="routed top" height="300"> <img src="runs/img/tile-route.png" alt="routed tile" height="150">

## Status

**Release 1.0 is commit 761ec2f.** One `make signoff` of it from a fresh clone
into an empty folder built both levels from the RTL to GDS, ran `signoff run
--release` on each and the project's checks, and wrote the hand-off views and
the Vt report, in 4 h 10 min on this machine (record `runs/release-1.0.rst`).

Release 1.0 is **not signed off**. Its tile passes a whole `signoff run`
(SIGNOFF PASS, 27 checks); the release rebuilt the database of record Tile 07
bit for bit. The top passes 25 checks (equivalence, the RTL comparison, the
supply grid, IR drop, LVS, DRC and setup among them) and fails on hold (the
register clock's flops in shift mode and tile samples into the output strip
at FF), on slew at the ECO's delay cells, on the clock slew of seven reset
copies; its routing and record checks failed as well, on a pending row for a
marker that this build does not have and on figures recorded from Top 05, both
since renewed from the release. The project's flat timing and clock report
fail too. The first table's
figures are from the release build unless a row says otherwise; bench figures
are from 19465f9.

After the release, commit 96486e7 reworked the top's ECO stage; its runs Top
06a and Top 06 (`runs/top-06-eco.rst`) were not better than the release.
**Top 07** (`runs/top-07-closure.rst`) is a whole top run from the floorplan
on with the flow of commits 8b8b528 (stages to `6_final`), 17721f5 (ECO) and
db99f6b (Vt stage), on the tile of record: the tree and the ECO count the
tile's insertion inside the top (181.0 ps, not the tile's own 210.4 ps), the
ECO edits the clock and repairs the register clock's crossings in sessions of
one corner, moves its delay cells beside their loads, gives weak drivers of
long wires stronger cells, and times the quadrant loops with the gap between
the tile's view and flat timing. Its figures are in the second table. **On
Top 07's final database, `signoff run` gives SIGNOFF PASS at `txm` (29
passed) and at `txm_tile` (26 passed), in the same build folder**; the
project's own flat timing and clock report still fail on it (below). No
release has
been cut from it, so the first table and the hand-off views remain release
1.0's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Samples per quadrature per polarization per cycle | 96 | 96 | bench `test=workload` |
| Latency, frame-buffer read to output | 11 cycles at most | 10 | bench `test=workload` |
| Bench, coverage, mutants (tile and top) | pass, 90%, 85%/70% | pass | `make ci` |
| Tile cells | about 22,000 (25 taps planned) | 24,833 at 19 taps | Tile 01, release 1.0 |
| Tile die area | 5,800 um2 | 5,773 um2 | release 1.0 (= Tile 07) |
| Tile routed setup and hold, sign-off | met at SS and FF | setup +1.4 ps SS, hold +4.7 ps FF | release 1.0 (= Tile 07) |
| Tile clock insertion | 150 ps planned inside the tile | 210.4 ps at SS | Tile 07 |
| Tile whole sign-off run | SIGNOFF PASS | SIGNOFF PASS on `8_vt` (27 passed) | release 1.0 (= Tile 07) |
| Tile Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.4%, RVT 83.9% | release 1.0 |
| Tile TT leakage, workload | reported | 12.4 uW (before Vt recovery 32.9 uW) | release 1.0, `runs/vt-report.rst` |
| Tile IR drop at the top's landings | 1% (tile share of 3%) | 0.365% | release 1.0 |
| Top die area | 148,000 um2 | 145,961 um2 | release 1.0 |
| Top routed setup, sign-off | met at SS | +0.8 ps | release 1.0 |
| Top routed hold, sign-off | met at SS and FF | -12.8 ps func, -64.0 ps shift at FF | release 1.0 |
| Flat timing, func | met | setup -35.5 ps (loop to X7, SS), hold -12.5 ps (FF) | release 1.0 |
| Clock insertion and skew across the hierarchy | 600 ps, 100 ps | 593.8 ps; spread 101.2 ps core, 120.1 ps with the register clock (SS) | release 1.0 |
| Top Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.6%, RVT 35.1% | release 1.0 |
| Top equivalence, RTL comparison, grid, IR drop, LVS, DRC | pass | pass (IR drop 1.53% of 2%) | release 1.0 |
| Top slew and capacitance, sign-off | 320 ps | 812 pins over at SS, worst 624 ps, on the ECO's delay cells | release 1.0 |
| Top clock pin slew, sign-off | 60 ps at TT | 96.5 ps, 7 reset copies | release 1.0 |
| Top TT leakage of its own cells, workload | reported | 29.1 uW (before Vt recovery 37.7 uW) | release 1.0, `runs/vt-report.rst` |
| Whole block TT leakage, workload | reported | 743 uW (before Vt recovery 1,079 uW) | release 1.0, `runs/vt-report.rst` |
| Top power, workload | reported | 225.8 mW | release 1.0 |
| Top whole sign-off run | SIGNOFF PASS | 25 passed; failed: slack, clocks, electrical, record, routing (a pending row for a marker this build does not have) | release 1.0 |
| Scan chains of the top | eight chains through every flop | 7 x 4,721 and 4,720 flops on `7_vt`, shift clean | release 1.0 |

Top 07, database `7_vt` after the Vt stage of db99f6b:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Top routed setup, sign-off | met at SS | +8.1 ps | Top 07 Vt 2, whole `signoff run` |
| Top routed hold, sign-off | met at every corner | +2.2 ps (FF) | Top 07 Vt 2, whole `signoff run` |
| Top equivalence, RTL comparison, grid, IR drop, LVS, DRC | pass | pass | Top 07 Vt 2, whole `signoff run` |
| Top slew and capacitance, sign-off | 320 ps | pass | Top 07 Vt 2, whole `signoff run` |
| Top clock pin slew, sign-off | 60 ps at TT | pass | Top 07 Vt 2, whole `signoff run` |
| Top whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (29 passed), power 224.4 mW | Top 07 Vt 2, after the tile's own run in the same build |
| Tile whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (26 passed), figures equal to Tile 07's | Top 07's build folder |
| Flat timing, func | met | setup -0.4 ps (SS, register file), hold -9.0 ps (FF, top into X tile 2); loop to X7 +66.2 ps | Top 07 Vt 2 |
| Flat timing, shift | met | SS pass; hold -9.0 ps at FF | Top 07 Vt 2 |
| Clock insertion and skew across the hierarchy | 600 ps, 100 ps, port registers 25 ps | 576.2 ps; spread 101.7 ps (SS); 20 port registers beyond 25 ps | Top 07 Vt 2 |
| Top Vt mix | SLVT at most 28%, RVT at least 30% | pass, RVT 38.4% of the top's logic | Top 07 Vt 1 (Vt 2 has the same counts) |
| Scan chains of the top | eight chains, shift clean | pass | Top 07 Vt 1 |

Closed: the specification and interface, the review table, the reference model,
the RTL at full size (frozen at 0837e1a; the tile chains were linked in the RTL
afterwards, see the specification), both benches with coverage and mutants,
the four-state check, the tile's flow to GDS with its Vt recovery and SIGNOFF
PASS, the top's flow to GDS with its ECO stage, the project's checks of the
hierarchy (flat timing with the nets across tile pins joined, clock insertion
and skew, scan trace and shift), the hand-off views and the Vt report, and
release 1.0 from one clean build.
Open: the project's own flat timing (hold -9.0 ps at FF into X tile 2,
setup -0.4 ps at SS in the register file) and clock report (spread 101.7 ps,
port registers) on Top 07, both traced to the ECO rerouting the X tiles'
clock trunk after the register clock's tap edit (review row 30), and a
release cut from a closed top. What
stands open in sign-off is listed in `signoff/pending`.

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
| `make top-eco top-vt` | the ECO on the routed top in two rounds (`6_eco_1`: clock groups, register clock, useful skew and clock pin slew on the extraction, slew and hold repair, incremental route; `6_eco`: slew and hold again on the first round's extraction, and the nets of routing markers), then its Vt recovery and GDS (`7_vt`) |
| `make flat-timing clock-report top-scan-shift` | flat timing, clock insertion and skew, and the scan shift of the hierarchy |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, resolved SDC of both modes and the Vt table (`build/handoff`) |
| `make vt-report` | Vt mix, TT leakage and slack of tile, top and the whole block before and after Vt recovery (`runs/vt-report.rst`) |
| `make signoff` | every level from a clean checkout to GDS, `signoff run --release` on each, the project's checks, the hand-off views and the Vt report (about 4 h; threads pinned at 6 for the tile and 8 for the top) |
| `make tile-check top-check` | floorplan and scan targets on the placed databases |
| `make fourstate` | four-state run of the top's control outputs after each reset |
| `make scan-shift` | shift simulation through the placed tile's scan chain |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases` |

`build/` holds every result and is not committed.
