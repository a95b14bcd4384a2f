Vt report: tile and top before and after Vt recovery
=====================================================

Written by ``scripts/vt_report.py`` (``make vt-report``), with its figures in
``vt-report.csv`` beside it. Do not edit it by hand; run the target again. The
databases are those of the build of commit 36dc087 as ``make signoff``
recorded it in ``build/signoff-logs/commit``. The report was written in a
checkout of commit 36dc087.

Inputs
------

=======================  ============================================  ============  ====================
Input                    File                                          sha256        Written
=======================  ============================================  ============  ====================
tile before, database    build/txm_tile/7_eco.odb                      166a8d2da572  2026-12-28 20:01 UTC
tile before, extraction  build/txm_tile/7_eco.spef                     dd0c1537237d  2026-12-28 20:01 UTC
tile after, database     build/txm_tile/8_vt.odb                       839f3650029a  2026-12-28 20:09 UTC
tile after, extraction   build/txm_tile/8_vt.spef                      9a5b4e940d66  2026-12-28 20:10 UTC
tile workload activity   build/signoff/txm_tile/activity/activity.tcl  a4435eadd37a  2026-12-28 20:26 UTC
tile constraints         constraints/txm_tile_common.sdc               30223f689425  2026-12-29 02:59 UTC
tile constraints         constraints/txm_tile_func.sdc                 baef1528ef8b  2026-12-29 02:59 UTC
tile constraints         constraints/txm_tile_shift.sdc                aa72c688fac8  2026-12-29 02:59 UTC
top before, database     build/txm/6_eco.odb                           18286b6ef14d  2026-12-29 05:57 UTC
top before, extraction   build/txm/6_eco.spef                          10cea59ea35b  2026-12-29 05:57 UTC
top after, database      build/txm/7_vt.odb                            110666a6130e  2026-12-29 06:01 UTC
top after, extraction    build/txm/7_vt.spef                           10cea59ea35b  2026-12-29 06:01 UTC
top workload activity    build/signoff/txm/activity/activity.tcl       5bcfd65c1857  2026-12-29 06:57 UTC
top constraints          constraints/txm_common.sdc                    954323c9b94e  2026-12-29 02:59 UTC
top constraints          constraints/txm_func.sdc                      a2f172365971  2026-12-29 02:59 UTC
top constraints          constraints/txm_shift.sdc                     704dd8eb168a  2026-12-29 02:59 UTC
tile view for the top    build/txm_tile/views/txm_tile.lef             baf196d8c4c2  2026-12-28 20:17 UTC
tile view for the top    build/txm_tile/views/txm_tile_ss.lib          ca4cd138b1ef  2026-12-28 20:17 UTC
tile view for the top    build/txm_tile/views/txm_tile_tt.lib          e49ad1585fdc  2026-12-28 20:17 UTC
tile view for the top    build/txm_tile/views/txm_tile_ff.lib          33dafc27fa20  2026-12-28 20:17 UTC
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
Cells                        27,207          27,207
SLVT                         375 (1.4%)      100 (0.4%)
LVT                          26,810 (98.5%)  4,153 (15.3%)
RVT                          22 (0.1%)       22,954 (84.4%)
Leakage at TT (uW)           33.19           12.45
Setup WNS at SS, func (ps)   -8.5            +5.3
Setup TNS at SS, func (ps)   -18.4           0
Hold WNS at SS, func (ps)    +14.9           +14.9
Hold WNS at FF, func (ps)    +6.5            +6.5
Setup WNS at SS, shift (ps)  +4,779.6        +4,735.4
Setup TNS at SS, shift (ps)  0               0
Hold WNS at SS, shift (ps)   +14.9           +14.9
Hold WNS at FF, shift (ps)   +6.5            +6.5
===========================  ==============  ==============

Top's own cells
---------------

===========================  ==============  ==============
Figure                       Before          After
===========================  ==============  ==============
Database                     6_eco           7_vt
Cells                        26,693          26,693
SLVT                         222 (0.8%)      105 (0.4%)
LVT                          26,433 (99.0%)  16,570 (62.1%)
RVT                          38 (0.1%)       10,018 (37.5%)
Leakage at TT (uW)           38.83           28.66
Setup WNS at SS, func (ps)   +11.9           +11.9
Setup TNS at SS, func (ps)   0               0
Hold WNS at SS, func (ps)    +4.9            +4.6
Hold WNS at FF, func (ps)    +9.3            +9.1
Setup WNS at SS, shift (ps)  +4,536.4        +4,536.4
Setup TNS at SS, shift (ps)  0               0
Hold WNS at SS, shift (ps)   +28.7           +28.4
Hold WNS at FF, shift (ps)   +9.3            +9.1
===========================  ==============  ==============

Whole block
-----------

===================================  ===============  ===============
Figure                               Before           After
===================================  ===============  ===============
Database                             7_eco + 6_eco    8_vt + 7_vt
Tiles / SRAMs                        16 / 4           16 / 4
Cells                                462,005          462,005
SLVT                                 6,222 (1.3%)     1,705 (0.4%)
LVT                                  455,393 (98.6%)  83,018 (18.0%)
RVT                                  390 (0.1%)       377,282 (81.7%)
Leakage at TT, 16 tiles (uW)         530.98           199.22
Leakage at TT, top's own cells (uW)  38.83            28.66
Leakage at TT, 4 SRAMs (uW)          515.60           515.60
Leakage at TT (uW)                   1,085.41         743.48
Setup WNS at SS, func (ps)           -8.5             +5.3
Setup TNS at SS, func (ps)           -294.7           0
Hold WNS at SS, func (ps)            +4.9             +4.6
Hold WNS at FF, func (ps)            +6.5             +6.5
Setup WNS at SS, shift (ps)          +4,536.4         +4,536.4
Setup TNS at SS, shift (ps)          0                0
Hold WNS at SS, shift (ps)           +14.9            +14.9
Hold WNS at FF, shift (ps)           +6.5             +6.5
===================================  ===============  ===============

The 20 sessions ran 4 at a time on 1 thread each and took 5.0 min in all, the
longest (top_before_tt) 96 s.
