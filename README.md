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
(SIGNOFF PASS, 27 checks) on its Vt-recovered database (record Tile 07,
commit 599745c). The top was rebuilt from the RTL with the fixes of record
Top 05 (rails inside the die, the tile chains linked in the RTL, the clock
groups balanced on the extraction in the ECO stage, tile outputs sized for the
routed loads) and now passes equivalence, the RTL comparison, the supply grid,
IR drop and LVS. Its setup and hold, slew on the ECO's delay cells, the register clock's place
in the tree, clock insertion by 1.8 ps, one routing marker and the flat
quadrant loop to X7 are still open. Top
figures are from commit e771152 (Top 05), tile figures from 599745c (Tile 07)
and bench figures from 19465f9, unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Samples per quadrature per polarization per cycle | 96 | 96 | bench `test=workload` |
| Latency, frame-buffer read to output | 11 cycles at most | 10 | bench `test=workload` |
| Bench, coverage, mutants (tile and top) | pass, 90%, 85%/70% | pass | `make ci` |
| Tile cells | about 22,000 (25 taps planned) | 24,833 at 19 taps | Tile 01 |
| Tile die area | 5,800 um2 | 5,773 um2 | Tile 07 |
| Tile routed setup and hold, sign-off | met at SS and FF | setup +1.4 ps SS, hold +4.7 ps FF | Tile 07 |
| Tile clock insertion | 150 ps planned inside the tile | 210.4 ps at SS | Tile 07 |
| Tile whole sign-off run | SIGNOFF PASS | SIGNOFF PASS on `8_vt` (27 passed) | Tile 07 |
| Tile Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.4%, RVT 83.9% | Tile 07 |
| Tile TT leakage, workload | reported | 0.0124 mW | Tile 07 |
| Tile IR drop at the top's landings | 1% (tile share of 3%) | 0.365% | Tile 07 |
| Top die area | 148,000 um2 | 145,961 um2 | Top 05 |
| Top routed setup, sign-off | met at SS | -22.4 ps (11 endpoints, `core_rst_n` into the register file) | Top 05 |
| Top routed hold, sign-off | met at SS and FF | -19.0 ps func, -70.0 ps shift at FF (register clock's paths) | Top 05 |
| Flat timing, func | met | setup -28.2 ps (loop to X7, SS), hold -19.0 ps (FF) | Top 05 |
| Clock insertion and skew across the hierarchy | 600 ps, 100 ps | 601.8 ps; core 94.8 ps SS, 133.2 ps with the register clock | Top 05 |
| Top Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.7%, RVT 35.9% | Top 05 |
| Top equivalence, RTL comparison, grid, IR drop, LVS | pass | pass | Top 05 sign-off |
| Top slew and capacitance, sign-off | 320 ps | 787 pins over at SS, worst 641 ps, on the ECO's delay cells | Top 05 |
| Top TT leakage of its own cells, workload | reported | 28.6 uW (before Vt recovery 37.7 uW) | `runs/vt-report.rst` |
| Top whole sign-off run | SIGNOFF PASS | 21 passed; open: slack, clocks, electrical, routing (one marker) | Top 05 |
| Scan chains of the top | eight chains through every flop | 7 x 4,721 and 4,720 flops on `7_vt`, shift clean | Top 05 |

Closed: the specification and interface, the review table, the reference model,
the RTL at full size (frozen at 0837e1a; the tile chains were linked in the RTL
afterwards, see the specification), both benches with coverage and mutants,
the four-state check, the tile's flow to GDS with its Vt recovery and SIGNOFF
PASS, the top's flow to GDS with its ECO stage, and the project's checks of
the hierarchy (flat timing with the nets across tile pins joined, clock
insertion and skew, scan trace and shift).
Open: the top's setup and hold, slew on the ECO's delay cells, one routing
marker, the register clock's tap after the ECO's balance,
insertion (601.8 ps) and the spread with the register clock, the flat loop to
X7, the hand-off views from the final databases, and a clean
`make signoff` from a fresh checkout (not run end to end). What stands open in
sign-off is listed in `signoff/pending`.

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
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command on each and the project's checks (hours) |
| `make tile-check top-check` | floorplan and scan targets on the placed databases |
| `make fourstate` | four-state run of the top's control outputs after each reset |
| `make scan-shift` | shift simulation through the placed tile's scan chain |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases` |

`build/` holds every result and is not committed.
