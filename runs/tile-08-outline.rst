Tile 08: the tile at 95.04 x 60.48 um
=====================================

The tile was rebuilt from its synthesized netlist in a shape wider than tall,
so that eight tiles and their channels make a top about twice as tall as it is
wide (physical plan, Tile). The floorplan fixes the height at 110 row pairs and
rounds the width down to the 0.96 um grid: 95.04 x 60.48 um, core 93.96 x
59.40 um, 58.3% of the core at the floorplan and 60.7% after placement. All
runs were ``make tile-vt`` on 6 threads in one build folder, followed by the
views and ``signoff run signoff/txm_tile.toml -j 4``.

.. image:: img/tile-08-congestion.png
   :height: 180

.. image:: img/tile-08-congestion-release-1.2.png
   :height: 180

The pictures are the route stage's first global route, drawn by
``scripts/congestion_map.tcl`` from the tree stage's database: each gcell shows
its fullest layer, white at 0%, yellow at 50%, red at 100% of the nominal
tracks. The map's global route gave the stage's own table to the track.
Left the new shape, right release 1.2's tile (83.52 x 69.12 um).

Global route
------------

=====================  ==================  ==================
Layer use              83.52 x 69.12 um    95.04 x 60.48 um
=====================  ==================  ==================
M2                     61.0%               64.6%
M3                     43.0%               40.4%
M4                     20.4%               26.9%
M5                     2.7%                2.1%
Overflow               0                   0
Wire length            160,732 um          166,197 um
Fullest gcell (map)    108%                101%
Setup at SS, repaired  -0.2 ps             -12.2 ps (``qsum_out[0]``)
=====================  ==================  ==================

The wider tile spreads the datapath from the west edge (symbols) to the east
edge (samples) over 14% more length, so M4 carries more and M3 less, and the
wire grows by 3.4%. No layer overflows and the map shows no crowded region
that the first shape did not have. Setup at the global route is held by the
two ``qsum_out`` outputs, whose registers stay LVT through repair; the Vt
stage gives them SLVT, as in Tile 07.

Faults on the way
-----------------

The first run (budgets as before) routed clean and stopped at the Vt stage::

    VT: func mode, setup at SS 2.84 ps (was -7.51), hold at FF 1.20 ps (was 1.20)
    VT: shift mode, setup at SS 4778.13 ps (was 4807.61), hold at FF -2.33 ps (was -2.33)
    Error: vt.tcl, 195 after the Vt recovery: shift has negative slack

The misses were the neighbour inputs. The exchange registers stand along the
north and south edges, now 95 um long, on leaf wires of up to 36 ps, which
clock them about 38 ps before the tile's mean at SS and 20 to 30 ps after it at
FF. Between the 800 ps input budget and a hold budget of 0 ps their window
closed: read at FF in a session of that corner alone, as sign-off reads it,
``previous[0]`` had -8.0 ps of hold with 18.1 ps of setup at SS, and 65 register
inputs were under 6 ps. Sessions with both corners loaded count the budgets
from another register and read the same inputs up to 10 ps better (design
review rows 47 and 48). The neighbour outputs change at least 64 ps after the
mean at FF, so the link's hold budget is now split at 20 ps
(``constraints/txm_tile_common.sdc``), and the ECO reads hold at FF for each
mode in a session of the fast corner and mends inputs under 6 ps where setup
allows (``flow/tile/eco.tcl``).

The second run stopped at the ECO: a 103-load net read 347 ps of slew at SS
on its extraction against the 320 ps limit, which the route stage's repair had
passed on global route wires, and an SLVT driver could not mend it. The route
stage's repair now keeps the top's margins (20% slew, 10% capacitance) and
buffered it.

Third run
---------

The ECO found 34 register inputs under 6 ps of hold at FF: 23 took one
HB1xp67 each, and 11 neighbour inputs (3.5 to 5.3 ps of hold, 39.6 to 53.8 ps of
setup) and ``u_mapper.offset[0]`` and ``[1]`` (2.5 and 2.6 ps of hold, 10.8 and
11.0 ps of setup) were left as they were. The Vt stage then passed::

    VT: qsum_out\[0\]_reg to SL: qsum_out[0] from -7.17 to 8.40 ps, hold 1.38 ps less
    VT: func mode, setup at SS 4.14 ps (was -7.33), hold at FF 6.49 ps (was 6.49)
    VT: shift mode, setup at SS 4739.69 ps (was 4783.88), hold at FF 6.49 ps (was 6.49)

==========================================  ===================  ===================
Figure                                      Release 1.2          Tile 08
==========================================  ===================  ===================
Die                                         83.52 x 69.12 um     95.04 x 60.48 um
Die area (goal 5,800 um2)                   5,773 um2            5,748 um2
Setup WNS at SS, sign-off                   +2.9 ps              +5.3 ps
Hold WNS at FF, sign-off                    +4.7 ps              +6.5 ps
Mean clock insertion at SS, 12 ps pin slew  187.4 ps             202.8 ps
Cell area, sign-off                         3,511 um2            3,524 um2
SLVT / RVT of logic cells                   0.4 / 84.0%          0.4 / 84.4%
Total power, workload                       10.70 mW             10.76 mW
IR drop at the top's landings               0.37%                0.34% (VSS), 0.30% (VDD)
==========================================  ===================  ===================

The tile's own tree is 15 ps longer, because its clock pin on the west edge
now feeds registers up to 95 um away. The top balances every group to the
tiles, so this reaches the whole block's insertion (Top 10).

The sign-off run ended::

    figures: synth_cells=24833 die_area_um2=5748 core_area_um2=5581.2 cell_area_um2=3523.6
      wire_length_um=1.2752e+05 power_mw=10.763 period_ns=1 setup_slack_ns=0.005301
      hold_slack_ns=0.006489 ...
    SIGNOFF FAIL txm_tile (not signed off): 28 passed; failed: record

Every check passed but ``record``, which compares the figures with those last
recorded in ``runs/signoff.csv`` (release 1.2's tile): the wire length is
127,520 um against 122,320 um. The record is renewed from the release build.
The tile's views of this run are committed under ``views/txm_tile/``, and
``rebuilt`` passed on them. A second whole run with ``--record`` renewed the
tile's rows of ``runs/signoff.csv`` (SIGNOFF PASS, 28 passed). On the same
database the Vt mix passes (SLVT 0.4%, LVT 15.3%, RVT 84.4% of 27,207 cells,
``scripts/vt_mix.tcl``) and the chain of 2,034 flops shifts clean in 4,132
cycles (``scripts/scan_shift.sh``).
