Tile 06: Vt recovery of the routed tile
=======================================

The tile was closed with LVT and SLVT cells, so the signed-off database of
Tile 05 (``7_eco.odb``) held 0.1% RVT against the specification's 30% at
least. The new stage ``make tile-vt`` swaps cells between the R, L and SL
flavors of the same cell on the routed database and writes ``8_vt.odb``,
``8_vt.def``, ``8_vt.v``, ``8_vt.spef`` and ``8_vt.gds``. A swap is made only
where both flavors have the same size, pin shapes and metal obstructions, so
no wire moves. The stage checks that its own extraction equals ``7_eco.spef``
but for the date and the cell names on the pins.

Slack first
-----------

Before choosing margins we took each cell's worst setup slack at SS in func
mode, over every path through it, on ``7_eco``:

==========================  ======
Setup slack of the cell     Cells
==========================  ======
under 20 ps                 226
20 to 50 ps                 278
50 to 100 ps                2,564
100 to 200 ps               9,462
200 to 300 ps               8,930
over 300 ps                 5,518
no timed path in func mode  148
==========================  ======

Almost every cell has far more slack than an RVT cell costs it, so the limit is
the sum along a path rather than the cell. We keep every path that a swap
touches at 20 ps of setup at least, which leaves the 226 cells near the worst
paths alone, and at 6 ps of hold, the 4 to 6 ps by which flat timing of the top
reads the tile's hold worse. A path already under a floor may not get worse.

Method
------

The procedures are in ``flow/vt_swap.tcl``. Cells are moved to RVT in batches
of 2,000, then 500, then 100, largest setup slack first, and timed at SS and
FF after each batch. The batch's cells on any path that went under its floor,
on a net of that path, or on the clock net of its registers go back, and so do
the drivers of any pin over its slew or capacitance limit. SLVT cells that
could not reach RVT then try LVT. Clock-network cells, the registers and the
cells near shift-mode hold paths under 6 ps (649, from a shift-mode session on
``7_eco``) keep their flavor. At the end, the two func paths under the 2 ps
target get one SLVT cell each, where their hold allows in both modes::

    VT: 22702 cells to RVT, SL 121 L 4281 R 22724
    VT: 15 cells from SLVT to LVT, SL 106 L 4296 R 22724
    VT: _25306_ to SL: u_exchange.window[62]_reg/D from 1.90 to 8.68 ps, hold 1.84 ps less, 8.46 ps left in the other mode
    VT: _25279_ to SL: u_exchange.next[11]_reg/D from 1.97 to 5.27 ps, hold 1.02 ps less, 8.84 ps left in the other mode

Both modes are then timed on the written files, each in a session of its own,
and the stage fails if setup at SS falls under the target (or under its start,
if lower), if hold at FF gets worse, if any slack is negative or if any pin is
over its limit.

The first run also moved 1,198 registers to RVT. Leakage fell further (0.0095
mW on the bench's workload), but the lighter clock leaves moved the mean clock
arrival, and sign-off's sessions of one corner then counted the port budgets
from other registers. Setup at SS read 2.1 ps there instead of 3.9 ps, and hold
at FF 3.11 ps instead of 3.14 ps, with no cell of either path changed. The
registers now keep their flavor, and sign-off's clock figures and slack are
those of ``7_eco``.

Results
-------

Flow figures are from ``reports/7_eco_*.rpt`` and ``reports/8_vt_*.rpt``.
Leakage is at TT, once by ``report_power`` with the default activity and once
by ``signoff`` on the bench's workload.

==========================================  ===================  ===================
Figure                                      7_eco                8_vt
==========================================  ===================  ===================
SLVT cells                                  378 (1.4%)           108 (0.4%)
LVT cells                                   26,726 (98.5%)       4,294 (15.8%)
RVT cells                                   22 (0.1%)            22,724 (83.8%)
``scripts/vt_mix.tcl``                      FAIL                 PASS
Leakage at TT, ``report_power``             29.3 uW              11.2 uW
Leakage at TT, sign-off workload            0.0325 mW            0.0125 mW
Total power, sign-off workload              10.56 mW             10.13 mW
Setup WNS / TNS at SS, func (flow)          +1.9 / 0 ps          +2.1 / 0 ps
Hold WNS at FF, func / shift (flow)         +6.0 / +0.8 ps       +6.0 / +0.8 ps
Setup at SS / hold at FF (sign-off)         +3.9 / +3.1 ps       +3.9 / +3.1 ps
Clock latency / skew at SS (sign-off)       213.8 / 23.9 ps      213.8 / 23.9 ps
==========================================  ===================  ===================

From ``reports/8_vt_func.rpt``::

    corner  setup WNS  setup TNS   hold WNS   hold TNS  clock min clock mean  clock max
    slow          2.1        0.0       20.0        0.0      202.4      213.8      226.4
    fast         57.4        0.0        6.0        0.0      117.6      126.5      133.0

The stage took 6 min 6 s on 4 threads, and the whole target 7 min 15 s.

Commands
--------

::

    make tile-vt THREADS=4 -o build/txm_tile/7_eco.odb
    ODB=build/txm_tile/7_eco.odb openroad -no_init -exit scripts/vt_mix.tcl
    ODB=build/txm_tile/8_vt.odb openroad -no_init -exit scripts/vt_mix.tcl
    signoff run signoff/txm_tile.toml -j 4 --out build/signoff/vt-txm_tile

Without ``-o``, make rebuilds the tile from synthesis. The stamps of the stages
up to ``6_final`` were never written, since those stages were built before the
stamps came in, and ``flow/tile/eco.tcl`` has changed since ``7_eco.odb`` was
written (commit 7e7e6d1). ``make -n`` lists every stamped stage even when the
stamps are current, because a dry run takes each stamp as remade. The make
run rewrote ``build/stamps/tile_gds.sha``, since ``scripts/gds_stream.py``
changed in commit 3f9bc74, so make now takes ``6_final.gds`` and ``7_eco.gds``
for out of date. Neither was rebuilt.

What failed or went unchecked
-----------------------------

- The sign-off run (8 min) ended in ``SIGNOFF FAIL txm_tile: 27 passed;
  failed: record``. Every other check passed. ``record`` compares the run with
  ``runs/signoff.csv``, and total power is now 10.126 mW against the recorded
  10.556 mW, outside its 2%. The figures need a run with ``--record``, which
  was not made.
- The stage's checks were made to fail once on a bad input: a copy of
  ``7_eco.spef`` with every capacitance scaled by 0.6. The stage then ended
  with the SPEF mismatch, func setup at SS of -80.4 ps, negative slack and
  shift hold at FF of 0.80 ps against 1.89 ps. The slew and capacitance fault
  was not made to fail.
- ``repair_timing -recover_power`` with ``-match_cell_footprint`` (and with
  ``-skip_size_down``) crashed with signal 11 in its first move on the routed
  database, inside a downsize of a driver. It was not used.
- OpenSTA here times one mode a session (two modes read with ``read_sdc
  -mode`` timed func constraints in the shift scenes), so the swaps are judged
  in func mode and shift mode only through the cells that it keeps and the
  estimate for SLVT moves. The written database is timed in both modes.
- After the swaps, ``worst_slack_scene`` once read -868 ps at SS in the
  stage's session, while the worst paths there and a fresh session read
  +2.1 ps. The stage takes its decisions and summary from paths.
- Not run on ``8_vt``: flat timing of the hierarchy, the tile's timing views
  for the top, and the scan shift simulation.
