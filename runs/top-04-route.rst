Top 04: routed top, Vt recovery and the first whole sign-off run
=================================================================

The top was rebuilt from the floorplan with the fixes of Top 03 (SRAM pairs
0.48 um apart and the R180 pair on the M4 tracks, registers moved to their
nearest leaf, one delay buffer of useful skew on tile 7 of each column) and
the tile views of ``8_vt``. The commands, on 8 threads, were the stages of
``make top-route`` (floorplan to ``6_final``), then ``flow/top/vt.tcl`` with
``INPUT=6_final`` and ``scripts/gds_stream.py`` on ``7_vt.def``, and
``signoff run signoff/txm.toml -j 8``. The hold ECO stage (``make top-eco``)
was not part of this run.

First route
-----------

The route of Top 03's tree showed why routed timing differed from the tree
stage's estimate:

==============================  ======================  ===========================
Net                             Routed on               Effect
==============================  ======================  ===========================
clock trunk (``clknet_trunk``)  84 um of M2, 20 of M3   120 ps for one stage at SS
Y tile tree, north and south    M3 and M5 mixed         tiles 0 and 7 79 ps apart
Y quadrant loop                 about 350 um of M3      loop to Y7 missed by 55 ps
==============================  ======================  ===========================

The route stage now keeps clock nets on M4 to M7, marks the tree's nets
dont_touch so that repairs leave them alone (one repair had put a buffer on the
root net), and runs ``global_route -resistance_aware -critical_nets_percentage
20``. On the same placement that took the global-route WNS from -57.5 ps to
+0.2 ps before repair, and the loop to Y7 from -55 ps to +69 ps.

This run
--------

Global route had no overflow. Detailed route took 50 min and 18.6 GB and ended
with 0 violations after 17 iterations (the first route kept two M4 spacing
markers where the SRAMs abutted, through all 64 iterations).

=====================================  ================  ================
Figure, SS, func                       6_final           7_vt
=====================================  ================  ================
Setup WNS, top with tile views         -18.7 ps          +6.4 ps
Failing setup endpoints                1 (X loop to X7)  0
Hold WNS at SS / FF (one corner each)  -24.1 / -49.7 ps  see sign-off
Pins over the slew limit at SS         257               255
SLVT / LVT / RVT of 26,165 cells       0.6 / 99.3 / 0.1  0.4 / 62.5 / 37.1
=====================================  ================  ================

Leakage of the top's own cells at TT (``report_power`` with the default
activity, the SRAMs and tiles left out) fell from 36.7 uW to 27.3 uW, all of it
in the combinational cells, since registers and the tree kept their flavor.

The Vt stage moved 9,705 cells to RVT in batches of 2,000 by setup slack,
putting back any cell on a path that fell under 20 ps, and then gave the 15
cells of the one failing loop path SLVT twins. Registers and clock cells kept
their flavor.

Flat timing of ``7_vt`` with ``8_vt`` on all 16 copies (``make flat-timing``):

==============================  ============  ============
Path, func mode                 Setup at SS   Hold at SS
==============================  ============  ============
Quadrant loop to X7 / Y7        +173.0 ps     +243.7 ps
Quadrant state X / Y            +220.0 ps     +50.8 ps
North wrap X / Y                +322.8 ps     +330.3 ps
South wrap, both hops, X        +538 / +480   +110 / +244
Tile X to output                +702.1 ps     -78.9 ps
Tile Y to output                +572.1 ps     -35.8 ps
Whole design                    +2.1 ps       -78.9 ps
==============================  ============  ============

Sign-off
--------

The whole run (``signoff run signoff/txm.toml -j 8``) took 39 minutes, 20 of
them in the DRC, and ended::

    SIGNOFF FAIL txm (not signed off): 9 passed; failed: gatesim, structure, crossings,
    placement, macros, routing, antenna, power, drc, corners, parasitics, levels, goals,
    faults; open: equiv, rtl, grid, ir, lvs, slack, clocks, electrical, record

Every check in the failed list failed only on a row of ``signoff/pending`` that
the placed top had needed and this run no longer did, and those rows are gone.
A second whole run with ``--record`` (48 minutes, figures in
``runs/signoff.csv``) then ended::

    SIGNOFF FAIL txm (not signed off): 22 passed; failed: record; open: equiv, rtl,
    grid, ir, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt

where ``record`` failed only on its own pending row, which the recorded figures
replace.
The DRC drew 305 of the die's 1,525 windows and broke no judged rule. Total
power on the workload is 215.8 mW, of which the top's own cells leak 0.028 mW
at TT and the four SRAMs 0.516 mW. Setup passes in both modes at every corner.
What failed, with its cause:

- Hold. 850 of 13,127 endpoints miss at FF (worst -49.7 ps), 144 at SS (-24.1
  ps), mostly tile samples into the output strip. After routing, the output
  strip's clock arrives later than the tiles' against the tree stage's
  estimate, and the hold repair before routing was made on that estimate.
- Slew. 255 pins over 320 ps at SS (worst 509 ps), on long sample and reset
  nets whose routed wires are longer than the global route's.
- Supply. The VSS rail of the bottom row lies on the die edge (y = 0), and
  pdngen joins it to no strap, so 1,002 cells of that row are cut off (grid,
  IR drop and LVS all report it). The core must start one rail inside the die.
- Clock slew at TT: 5 register clock pins over 60 ps (worst 85.6 ps), reset
  copies beside the tiles that hold repair's legalization moved away from
  their leaves. The same registers are the latest in the project's clock
  report.
- Equivalence: the sixteen tiles' ``scan_in`` pins, rewired by the scan
  stitch, differ from the netlist, and one register (``qoff_x[1]``) is
  undecided.

LVS is otherwise clean (31,293 nets), the port registers lie within the
sign-off's window, and the register file's clock, the exceptions, the
constraints and the port budgets pass.

Next
----

- Start the core one rail inside the die, so that the bottom row's VSS rail
  reaches the straps (grid, IR drop, LVS).
- Lock the registers and the tree's buffers while hold repair legalizes its
  delay cells, so that no register leaves its leaf (clock slew, spread).
- Read the tree's group arrivals again after global route, with the routed
  layers, before hold repair.
- Run the ECO stage (``make top-eco``: slew repair and hold delay cells, then
  an incremental route) before the Vt stage. Its first run on this database
  placed 2,588 cells and was stopped in detailed route for lack of time.
