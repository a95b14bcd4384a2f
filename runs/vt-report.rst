Vt report: tile and top before and after Vt recovery
=====================================================

Written by ``scripts/vt_report.py`` (``make vt-report``), with its figures in
``vt-report.csv`` beside it. Do not edit it by hand; run the target again.

Inputs
------

=======================  ============================================  ============  ====================
Input                    File                                          sha256        Written
=======================  ============================================  ============  ====================
tile before, database    build/txm_tile/7_eco.odb                      8ffb78cc1c20  2026-12-27 03:08 UTC
tile before, extraction  build/txm_tile/7_eco.spef                     e3a696b9f42e  2026-12-27 03:08 UTC
tile after, database     build/txm_tile/8_vt.odb                       fbc23e99500d  2026-12-27 03:13 UTC
tile after, extraction   build/txm_tile/8_vt.spef                      56cbf0d13c06  2026-12-27 03:13 UTC
tile workload activity   build/signoff/txm_tile/activity/activity.tcl  2afef4be1ee3  2026-12-27 03:17 UTC
tile constraints         constraints/txm_tile_common.sdc               e63f7eb6ae75  2026-12-27 02:52 UTC
tile constraints         constraints/txm_tile_func.sdc                 baef1528ef8b  2026-12-27 02:52 UTC
tile constraints         constraints/txm_tile_shift.sdc                aa72c688fac8  2026-12-27 02:52 UTC
top before, database     build/txm/6_eco.odb                           cf97d4972af6  2026-12-27 06:40 UTC
top before, extraction   build/txm/6_eco.spef                          076c94eb125a  2026-12-27 06:40 UTC
top after, database      build/txm/7_vt.odb                            7e2c111b73e3  2026-12-27 06:46 UTC
top after, extraction    build/txm/7_vt.spef                           076c94eb125a  2026-12-27 06:46 UTC
top workload activity    build/signoff/txm/activity/activity.tcl       c96feec32d06  2026-12-27 07:13 UTC
top constraints          constraints/txm_common.sdc                    e679881f29a0  2026-12-27 02:52 UTC
top constraints          constraints/txm_func.sdc                      a2f172365971  2026-12-27 02:52 UTC
top constraints          constraints/txm_shift.sdc                     704dd8eb168a  2026-12-27 02:52 UTC
tile view for the top    build/txm_tile/views/txm_tile.lef             906c938374d5  2026-12-27 03:22 UTC
tile view for the top    build/txm_tile/views/txm_tile_ss.lib          e128944cbb51  2026-12-27 03:22 UTC
tile view for the top    build/txm_tile/views/txm_tile_tt.lib          57dc0377ea70  2026-12-27 06:42 UTC
tile view for the top    build/txm_tile/views/txm_tile_ff.lib          0e759bd39353  2026-12-27 03:25 UTC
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
Cells                        27,085          27,085
SLVT                         374 (1.4%)      100 (0.4%)
LVT                          26,689 (98.5%)  4,264 (15.7%)
RVT                          22 (0.1%)       22,721 (83.9%)
Leakage at TT (uW)           32.86           12.42
Setup WNS at SS, func (ps)   -3.2            +1.4
Setup TNS at SS, func (ps)   -3.2            0
Hold WNS at SS, func (ps)    +11.7           +11.5
Hold WNS at FF, func (ps)    +4.7            +4.7
Setup WNS at SS, shift (ps)  +4,805.5        +4,769.2
Setup TNS at SS, shift (ps)  0               0
Hold WNS at SS, shift (ps)   +11.7           +11.5
Hold WNS at FF, shift (ps)   +5.8            +5.8
===========================  ==============  ==============

Top's own cells
---------------

===========================  ==============  ==============
Figure                       Before          After
===========================  ==============  ==============
Database                     6_eco           7_vt
Cells                        26,580          26,580
SLVT                         203 (0.8%)      124 (0.5%)
LVT                          26,340 (99.1%)  16,432 (61.8%)
RVT                          37 (0.1%)       10,024 (37.7%)
Leakage at TT (uW)           38.39           28.44
Setup WNS at SS, func (ps)   +27.7           +27.8
Setup TNS at SS, func (ps)   0               0
Hold WNS at SS, func (ps)    +0.3            +0.3
Hold WNS at FF, func (ps)    +2.5            +2.3
Setup WNS at SS, shift (ps)  +4,545.7        +4,568.6
Setup TNS at SS, shift (ps)  0               0
Hold WNS at SS, shift (ps)   +11.6           +11.6
Hold WNS at FF, shift (ps)   +2.5            +2.3
===========================  ==============  ==============

Whole block
-----------

===================================  ===============  ===============
Figure                               Before           After
===================================  ===============  ===============
Database                             7_eco + 6_eco    8_vt + 7_vt
Tiles / SRAMs                        16 / 4           16 / 4
Cells                                459,940          459,940
SLVT                                 6,187 (1.3%)     1,724 (0.4%)
LVT                                  453,364 (98.6%)  84,656 (18.4%)
RVT                                  389 (0.1%)       373,560 (81.2%)
Leakage at TT, 16 tiles (uW)         525.78           198.79
Leakage at TT, top's own cells (uW)  38.39            28.44
Leakage at TT, 4 SRAMs (uW)          515.60           515.60
Leakage at TT (uW)                   1,079.77         742.83
Setup WNS at SS, func (ps)           -3.2             +1.4
Setup TNS at SS, func (ps)           -52.0            0
Hold WNS at SS, func (ps)            +0.3             +0.3
Hold WNS at FF, func (ps)            +2.5             +2.3
Setup WNS at SS, shift (ps)          +4,545.7         +4,568.6
Setup TNS at SS, shift (ps)          0                0
Hold WNS at SS, shift (ps)           +11.6            +11.5
Hold WNS at FF, shift (ps)           +2.5             +2.3
===================================  ===============  ===============

The 20 sessions ran 4 at a time on 1 thread each and took 3.6 min in all, the
longest (top_after_tt) 66 s.
