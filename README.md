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

The design is **not signed off**. The tile passes a whole `signoff run`
(SIGNOFF PASS) on its Vt-recovered database. The top is routed, Vt-recovered
and streamed to GDS, and its first whole `signoff run` has setup met in both
modes at every corner but misses hold, slew, the bottom row's VSS rail and five
clock pins' slew (record Top 04). Tile figures are from commit 60d2471 (Tile
06), top figures from commit b9835e5 (Top 04), and bench figures from 19465f9,
unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Samples per quadrature per polarization per cycle | 96 | 96 | bench `test=workload` |
| Latency, frame-buffer read to output | 11 cycles at most | 10 | bench `test=workload` |
| Bench, coverage, mutants (tile and top) | pass, 90%, 85%/70% | pass | `make ci` |
| Tile cells | about 22,000 (25 taps planned) | 24,833 at 19 taps | Tile 01 |
| Tile routed setup and hold, sign-off | met at SS and FF | setup +3.9 ps SS, hold +3.1 ps FF | Tile 06 |
| Tile clock insertion | 150 ps planned inside the tile | 214 ps at SS | Tile 03 |
| Tile whole sign-off run | SIGNOFF PASS | SIGNOFF PASS on `8_vt` (27 passed) | Tile 06 |
| Tile Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.4%, RVT 83.8% (before: 1.4%, 0.1%) | Tile 06 |
| Tile TT leakage, workload | reported | 0.0125 mW (before: 0.0325 mW) | Tile 06 |
| Tile IR drop at the top's landings | 1% (tile share of 3%) | 0.35% | Tile 04 |
| Top routed setup, sign-off | met at SS | met in both modes at every corner | Top 04 |
| Top routed hold, sign-off | met at SS and FF | -24.1 ps SS (144 endpoints), -49.7 ps FF (850) | Top 04 |
| Top slew | 320 ps | 255 pins over at SS, worst 509 ps | Top 04 |
| Flat quadrant loop and wraps, SS | met | loop +173 ps (X7), +36.2 ps (Y7); wraps +322 ps and more | Top 04 |
| Flat hold, tile to output strip | met | -78.9 ps at SS | Top 04 |
| Top Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.4%, RVT 37.1% (before: 0.6%, 0.1%) | Top 04 |
| Top TT leakage of its own cells | reported | 28.0 uW on the workload (before, default activity: 36.7 uW, after: 27.3 uW) | Top 04 |
| Top DRC, LVS | no rule beyond a stock block's, clean | DRC passes (305 of 1,525 windows drawn); LVS: VSS open at the bottom row | Top 04 |
| Top IR drop | 2% (top share of 3%) | VDD passes; VSS not in one piece | Top 04 |
| Clock insertion and skew across the hierarchy | 600 ps, 100 ps | 587 ps at most; spread 127 ps SS, 107 ps FF | Top 04 |
| Top whole sign-off run | SIGNOFF PASS | 22 passed; open: equiv, rtl, grid, ir, lvs, slack, clocks, electrical (second run, recorded) | Top 04 |
| Scan chains of the top | eight chains through every flop | 7 x 4,721 and 4,720 flops on the routed top, shift clean | `make top-scan-shift` |

Closed: the specification and interface, the review table, the reference model,
the RTL at full size (frozen at 0837e1a, see the specification), both benches
with coverage and mutants, the four-state check, the tile's flow to GDS with
its Vt recovery and SIGNOFF PASS, the top's flow to GDS (floorplan, own clock
tree, hold repair, route, Vt recovery), and the project's checks of the
hierarchy (flat timing, clock insertion and skew, scan trace and shift).
Open: the top's hold, slew and bottom-row VSS misses and the five clock pins of
Top 04, the hold and slew ECO stage (`make top-eco`, written but not finished
on the final top), and a clean `make signoff` from a fresh checkout (not run
end to end; `make handoff` was run on the routed top of Top 04). What stands open in sign-off is listed
in `signoff/pending`.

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
| `make top-eco top-vt` | the ECO on the routed top (clock groups balanced on the extraction, slew and hold repair, incremental route), then its Vt recovery and GDS (`7_vt`) |
| `make flat-timing clock-report top-scan-shift` | flat timing, clock insertion and skew, and the scan shift of the hierarchy |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, resolved SDC of both modes and the Vt table (`build/handoff`) |
| `make vt-report` | Vt mix, TT leakage and slack of tile, top and the whole block before and after Vt recovery (`runs/vt-report.rst`) |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command on each and the project's checks (hours) |
| `make tile-check top-check` | floorplan and scan targets on the placed databases |
| `make fourstate` | four-state run of the top's control outputs after each reset |
| `make scan-shift` | shift simulation through the placed tile's scan chain |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases` |

`build/` holds every result and is not committed.
