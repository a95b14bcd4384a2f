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

<img src="runs/img/top-place.png" alt="placed top" height="300"> <img src="runs/img/tile-place-19.png" alt="placed tile" height="150">

## Status

Figures are from commit 19465f9 (Tile 03: 562c3fe, Tile 04 and 05: 4e911ee) unless a
row says otherwise. The design is
**not signed off**: the tile passes a whole `signoff run` (SIGNOFF PASS) before
its Vt recovery, and the top is placed but not yet routed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Samples per quadrature per polarization per cycle | 96 | 96 | bench `test=workload` |
| Latency, frame-buffer read to output | 11 cycles at most | 10 | bench `test=workload` |
| Bench, coverage, mutants (tile) | pass, 90%, 85%/70% | pass | `make ci` |
| Bench, coverage, mutants (top) | pass, 90%, 85%/70% | pass | `make ci` |
| Tile cells | about 22,000 (25 taps planned) | 24,833 at 19 taps | Tile 01 |
| Tile placed WNS, SS, func | -50 ps or better at placement | +2.2 ps | Tile 02 |
| Tile routed setup and hold | met at SS and FF | setup +1.9 ps SS, hold +6.0 ps FF (+0.8 ps shift) | Tile 03 |
| Tile clock insertion | 150 ps planned inside the tile | 214 ps at SS | Tile 03 |
| Top placed WNS, SS, func | -50 ps or better at placement | met, worst +17.6 ps | Top 02 |
| Flat quadrant loop and wraps | met | met, worst +33.3 ps (X loop to tile 7), wraps +210 ps | Top 02 |
| Core clock | 1.0 GHz | met at tile routing and top placement | Tile 03, Top 02 |
| Scan chain of the tile | one chain through every flop | 2,034 flops, shifts clean | `make scan-shift` |
| Tile whole sign-off run | SIGNOFF PASS | SIGNOFF PASS on the ECO database (27 passed) | Tile 05 |
| Tile IR drop at the top's landings | 1% (tile share of 3%) | 0.35% | Tile 04 |
| Tile DRC, LVS | no rule beyond a stock block's, clean | 0, clean | Tile 04 |
| Top clock tree, routing, IR drop, DRC, LVS | see specification | not run | |
| Tile Vt mix before recovery | SLVT at most 28%, RVT at least 30% | SLVT 1.4%, RVT 0.1%: recovery not run | Tile 05 |
| Tile TT leakage before recovery | reported | 0.032 mW | Tile 04 |

Closed: the specification and interface, the review table, the reference model,
the RTL at full size, both benches with coverage and mutants, the four-state
check, the flows of both levels through placement, the early constraint checks,
the tile's scan shift simulation, and the tile's flow through routing, ECO and
GDS with SIGNOFF PASS.
Open: the top's clock tree, routing and GDS, the top's whole sign-off,
the Vt recovery of both levels,
flat timing after routing, the top's scan shift simulation and the hand-off
views. What stands open in sign-off is listed in `signoff/pending`.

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
| `make tile-place` | tile from RTL to placement (`build/txm_tile`) |
| `make top-place top-flat` | top to placement and the flat timing run (`build/txm`) |
| `make tile-check top-check` | floorplan and scan targets on the placed databases |
| `make fourstate` | four-state run of the top's control outputs after each reset |
| `make scan-shift` | shift simulation through the placed tile's scan chain |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases` |

`build/` holds every result and is not committed.
