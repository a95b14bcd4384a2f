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
**Top 07** (`runs/top-07-closure.rst`, flow of 8b8b528 to db99f6b) gave SIGNOFF
PASS at `txm` (29 passed) and at `txm_tile` (26 passed) in one build folder,
with the project's flat timing (hold -9.0 ps at FF) and clock report (spread
101.7 ps) failing, both from the ECO routing the X tiles' clock trunk again.

**Top 08** (`runs/top-08-closure.rst`) is a whole top run from the clock tree
on, on Top 07's placement and the tile of record, with the flow of commits
5bb8591 (tree: the register clock's divider and mux on a tap buffer of their
own), 534d743 (ECO: long clock nets routed on M6 and M7 and long signal nets on
M4 to M7, since the incremental route has no resistance-aware layers; the two
strips' port registers balanced at SS and FF; the register clock brought to
the balance target) and 7ae2f42 (a third round and a last hold session at FF).
It gave SIGNOFF PASS at both levels, and left the project's flat timing at SS
(-29.0 ps from `scan_in[0]`) and the clock report's port window at SS (25.5
ps against 25) open.

**Top 09** (`runs/top-09-ports.rst`, flow of 2521cba) adds one ECO session at
SS on Top 08's third round (`6_eco_4`, `flow/top/eco_ports.tcl`): the late
port register leaf's driver takes the SLVT flavor of its footprint, and
setup is repaired with the inputs of `clk` and the tiles' inputs timed as
flat timing reads them; then the last hold session and the Vt stage run
again. **On Top 09's final database, `signoff run` gives SIGNOFF PASS at `txm`
(29 passed) and at `txm_tile` (27 passed) in the same build folder, and the
project's flat timing (both modes, SS and FF), clock report (SS and FF),
scan shift of the eight chains and Vt mix pass.** Its figures are in the
second table. No release has been cut from Top 07, 08 or 09, so the first
table and the released hand-off views remain release 1.0's.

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

Top 09, database `7_vt` on `6_eco` (flow of 2521cba; figures from commit
2521cba's run, record `runs/top-09-ports.rst`):

| Target | Limit | Measured | Run |
|---|---|---|---|
| Top routed setup, sign-off | met at SS | +15.5 ps | Top 09, whole `signoff run` |
| Top routed hold, sign-off | met at every corner | +0.3 ps (SS, clk to the register clock), +1.6 ps (FF) | Top 09, whole `signoff run` |
| Top equivalence, RTL comparison, grid, IR drop, LVS, DRC | pass | pass (DRC on the windows the command draws) | Top 09, whole `signoff run` |
| Top slew and capacitance, clock pin slew, sign-off | 320 ps, 60 ps at TT | pass | Top 09, whole `signoff run` |
| Top whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (29 passed), power 224.4 mW, cell area 3,981 um2 | Top 09, after the tile's own run in the same build |
| Tile whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (27 passed), figures equal to Tile 07's | Top 09's build folder |
| Flat timing, func | met | SS: setup +8.4 ps (register file inputs), +10.1 ps from `scan_in[0]` into X tile 0, hold +0.3 ps; FF: hold +2.0 ps; loops to X7 +100.7 ps, Y7 +126.5 ps | Top 09 |
| Flat timing, shift | met | pass at SS and FF | Top 09 |
| Clock insertion and skew across the hierarchy | 600 ps, 100 ps, port registers 25 ps | SS: 574.9 ps, spread 84.2 ps, port registers 21.5 ps from their mean; FF: spread 91.4 ps, port registers 21.5 ps | Top 09 |
| Top Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.3%, RVT 37.8% | Top 09 |
| Scan chains of the top | eight chains, shift clean | pass: 7 x 4,721 and 4,720 flops, 9,506 shift cycles | Top 09 |

Closed: the specification and interface, the review table, the reference model,
the RTL at full size (frozen at 0837e1a; the tile chains were linked in the RTL
afterwards, see the specification), both benches with coverage and mutants,
the four-state check, the tile's flow to GDS with its Vt recovery and SIGNOFF
PASS, the top's flow to GDS with its ECO stage, the project's checks of the
hierarchy (flat timing with the nets across tile pins joined, clock insertion
and skew, scan trace and shift), the hand-off views and the Vt report, and
release 1.0 from one clean build. The top's closure on Top 09: SIGNOFF PASS
at both levels in one build folder, with flat timing, the clock report, the
scan shift and the Vt mix passing on the same databases.
Open: a release cut from a closed top. Release 1.0 is the last whole build
from a clean clone, and it is not signed off; the flow of 2521cba, with the
ECO's third round, port-path session and last hold session, has not been run
as one build from a clean clone to its end. A clean build of 829ba6e, stopped
in the ECO (`runs/top-09-ports.rst`), rebuilt the tile byte for byte, while
its top came out apart from Top 07's at detailed placement (37,085.1 against
37,082.4 um of displacement) and its route left one marker, so Top 09's
database is not what one command rebuilds today; whether that build closes
is for the next release to show. `signoff/pending` holds no row.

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
| `make top-eco top-vt` | the ECO on the routed top: sessions of one corner for the clock (`6_eco_a` at SS: clock groups with both strips' port registers weighed at FF, register clock, useful skew, clock pin slew, port registers; `6_eco_b` at FF: shift mode's register clock; each repairs hold between clk and the register clock), three rounds of slew, setup and hold repair with incremental routes (`6_eco_1`, `6_eco_2`, `6_eco_3`; long clock nets on M6 and M7, long signal nets on M4 to M7), a session at SS on the port paths (`6_eco_4`: late port register leaves, setup on the inputs as flat timing reads them), and delay cells for what still misses hold at FF (`6_eco`); then its Vt recovery and GDS (`7_vt`) |
| `make flat-timing clock-report top-scan-shift` | flat timing, clock insertion and skew, and the scan shift of the hierarchy |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, resolved SDC of both modes and the Vt table (`build/handoff`) |
| `make vt-report` | Vt mix, TT leakage and slack of tile, top and the whole block before and after Vt recovery (`runs/vt-report.rst`) |
| `make signoff` | every level from a clean checkout to GDS, `signoff run --release` on each, the project's checks, the hand-off views and the Vt report (4 h 10 min for release 1.0; the ECO has since gained a third round, a port-path session and a last hold session, each 40 to 45 min in Top 08 and 09, not timed as a whole build; threads pinned at 6 for the tile and 8 for the top) |
| `make tile-check top-check` | floorplan and scan targets on the placed databases |
| `make fourstate` | four-state run of the top's control outputs after each reset |
| `make scan-shift` | shift simulation through the placed tile's scan chain |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases` |

`build/` holds every result and is not committed.
