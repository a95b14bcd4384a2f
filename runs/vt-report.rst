Vt report: tile and top before and after Vt recovery
=====================================================

Written by ``scripts/vt_report.py`` (``make vt-report``), with its figures in
``vt-report.csv`` beside it. Do not edit it by hand; run the target again. The
databases are those of the build of commit ce38248, release 1.2, as ``make
signoff`` recorded it in ``build/signoff-logs/commit``. The report was written
in a checkout of commit a6c68dc.

Inputs
------

=======================  ============================================  ============  ====================
Input                    File                                          sha256        Written
=======================  ============================================  ============  ====================
tile before, database    build/txm_tile/7_eco.odb                      746b308030fb  2026-12-27 14:57 UTC
tile before, extraction  build/txm_tile/7_eco.spef                     1d0bea34be94  2026-12-27 14:57 UTC
tile after, database     build/txm_tile/8_vt.odb                       f1651114428a  2026-12-27 15:02 UTC
tile after, extraction   build/txm_tile/8_vt.spef                      8a071b35bbaa  2026-12-27 15:02 UTC
tile workload activity   build/signoff/txm_tile/activity/activity.tcl  2d3c22efa096  2026-12-27 15:10 UTC
tile constraints         constraints/txm_tile_common.sdc               e63f7eb6ae75  2026-12-27 18:40 UTC
tile constraints         constraints/txm_tile_func.sdc                 baef1528ef8b  2026-12-27 18:40 UTC
tile constraints         constraints/txm_tile_shift.sdc                aa72c688fac8  2026-12-27 18:40 UTC
top before, database     build/txm/6_eco.odb                           4ef916aecb31  2026-12-27 17:20 UTC
top before, extraction   build/txm/6_eco.spef                          57735c282674  2026-12-27 17:20 UTC
top after, database      build/txm/7_vt.odb                            b3fb85caa798  2026-12-27 17:23 UTC
top after, extraction    build/txm/7_vt.spef                           57735c282674  2026-12-27 17:23 UTC
top workload activity    build/signoff/txm/activity/activity.tcl       9c65665649b8  2026-12-27 17:37 UTC
top constraints          constraints/txm_common.sdc                    40b56324e495  2026-12-27 18:40 UTC
top constraints          constraints/txm_func.sdc                      a2f172365971  2026-12-27 18:40 UTC
top constraints          constraints/txm_shift.sdc                     704dd8eb168a  2026-12-27 18:40 UTC
tile view for the top    build/txm_tile/views/txm_tile.lef             906c938374d5  2026-12-27 15:07 UTC
tile view for the top    build/txm_tile/views/txm_tile_ss.lib          ce63e7e60ef8  2026-12-27 15:07 UTC
tile view for the top    build/txm_tile/views/txm_tile_tt.lib          9221ad8e1b3b  2026-12-27 15:07 UTC
tile view for the top    build/txm_tile/views/txm_tile_ff.lib          fc2153daa7a0  2026-12-27 15:07 UTC
=======================  ============================================  ============  ====================

Every figure of a column comes from that column's database, each corner and
mode in an openroad session of its own. The timing sessions read the database,
its extraction and then the mode's constraints, as sign-off's do. The top's
sessions read the tile's timing views above for every tile, in both columns
alike.

Leakage is ``report_power``'s at TT under the activity of sign-off's workload
run, set pin by pin from the activity files above. The leakage session reads
no constraints, since an SDC clock would replace that activity on the clock
pins, and reads the macros' views with their clock arcs made combinational, as
sign-off's power check does. It reached 100.0% of the tile's pins and 100.0%
of the top's, in the column where it reached fewer.

Cell counts leave out taps, fillers, decaps and macros. They are taken by
``vt_mix_counts`` in ``scripts/vt_mix.tcl``, which also counts the hand-off Vt
table.

The whole block is 16 tiles, the top's own cells and 4 SRAMs. Its leakage
takes the tile's 16 times and the SRAM's Liberty figure (128.90 uW) 4 times.
Its WNS is the worse of tile and top, and its TNS the top's plus the tile's
for each tile.

Tile
----

===========================  ==============  ==============
Figure                       Before          After
===========================  ==============  ==============
Database                     7_eco           8_vt
Cells                        27,068          27,068
SLVT                         380 (1.4%)      104 (0.4%)
LVT                          26,666 (98.5%)  4,219 (15.6%)
RVT                          22 (0.1%)       22,745 (84.0%)
Leakage at TT (uW)           33.03           12.53
Setup WNS at SS, func (ps)   +2.7            +2.9
Setup TNS at SS, func (ps)   0               0
Hold WNS at SS, func (ps)    +15.9           +18.4
Hold WNS at FF, func (ps)    +4.7            +4.7
Setup WNS at SS, shift (ps)  +4,799.4        +4,763.1
Setup TNS at SS, shift (ps)  0               0
Hold WNS at SS, shift (ps)   +15.9           +18.4
Hold WNS at FF, shift (ps)   +6.3            +6.3
===========================  ==============  ==============

Top's own cells
---------------

===========================  ==============  ==============
Figure                       Before          After
===========================  ==============  ==============
Database                     6_eco           7_vt
Cells                        26,629          26,629
SLVT                         189 (0.7%)      110 (0.4%)
LVT                          26,403 (99.2%)  16,490 (61.9%)
RVT                          37 (0.1%)       10,029 (37.7%)
Leakage at TT (uW)           38.48           28.21
Setup WNS at SS, func (ps)   +9.8            +9.8
Setup TNS at SS, func (ps)   0               0
Hold WNS at SS, func (ps)    +1.5            +1.3
Hold WNS at FF, func (ps)    +4.2            +4.1
Setup WNS at SS, shift (ps)  +4,536.5        +4,536.5
Setup TNS at SS, shift (ps)  0               0
Hold WNS at SS, shift (ps)   +13.3           +15.0
Hold WNS at FF, shift (ps)   +4.2            +4.1
===========================  ==============  ==============

Whole block
-----------

===================================  ===============  ===============
Figure                               Before           After
===================================  ===============  ===============
Database                             7_eco + 6_eco    8_vt + 7_vt
Tiles / SRAMs                        16 / 4           16 / 4
Cells                                459,717          459,717
SLVT                                 6,269 (1.4%)     1,774 (0.4%)
LVT                                  453,059 (98.6%)  83,994 (18.3%)
RVT                                  389 (0.1%)       373,949 (81.3%)
Leakage at TT, 16 tiles (uW)         528.51           200.43
Leakage at TT, top's own cells (uW)  38.48            28.21
Leakage at TT, 4 SRAMs (uW)          515.60           515.60
Leakage at TT (uW)                   1,082.58         744.24
Setup WNS at SS, func (ps)           +2.7             +2.9
Setup TNS at SS, func (ps)           0                0
Hold WNS at SS, func (ps)            +1.5             +1.3
Hold WNS at FF, func (ps)            +4.2             +4.1
Setup WNS at SS, shift (ps)          +4,536.5         +4,536.5
Setup TNS at SS, shift (ps)          0                0
Hold WNS at SS, shift (ps)           +13.3            +15.0
Hold WNS at FF, shift (ps)           +4.2             +4.1
===================================  ===============  ===============

The 20 sessions ran 4 at a time on 1 thread each and took 2.5 min in all, the
longest (top_after_tt) 46 s.
