Tile 07: output loads by side, sample hold budget, sign-off
============================================================

The tile was rebuilt from the RTL with its output loads taken from the routed
top of Top 04 (samples 45 fF, ``qsum_out`` 30 fF, neighbour outputs 20 fF,
``scan_out`` 10 fF, where every port had 5 fF before) and with the sample
outputs held at least 45 ps past the mean clock (``set_output_delay -min
-45``). The commands were ``make tile-vt`` on 6 threads and ``signoff run
signoff/txm_tile.toml --record -j 4`` (commit 599745c).

Three earlier builds of this round were replaced, as listed in Top 05. Driving
30 fF, the ``qsum_out`` path missed its 850 ps budget by 1.4 ps after routing,
because its register was the last LVT cell on it and flops are barred from
repair. The Vt stage's speed-up now may give a register its SLVT twin, and took
four (``qsum_out[0]_reg`` and three exchange registers), which cost hold at FF
0.17 ps, down to 6.18 ps, above the 6 ps margin that every swap keeps.

==========================================  ===============  ===============
Figure                                      Tile 06 (8_vt)   Tile 07 (8_vt)
==========================================  ===============  ===============
Setup WNS at SS, sign-off                   +3.9 ps          +1.4 ps
Hold WNS at FF / SS, sign-off               +3.1 / +20.0 ps  +4.7 / +11.5 ps
Mean clock insertion at SS / TT / FF        213.8 ps         210.4 / 155.2 / 124.6 ps
Clock skew at SS                            23.9 ps          20.4 ps
Cell area                                   3,494 um2        3,511 um2
SLVT / LVT / RVT of all cells               0.4 / 15.8 / 83.8%  0.4 / 15.7 / 83.9%
Leakage at TT, workload                     0.0125 mW        0.0124 mW
Total power, workload                       10.13 mW         10.68 mW
IR drop at the top's landings               0.35%            0.365%
==========================================  ===============  ===============

The sign-off run ended::

    SIGNOFF PASS txm_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record

in 493 s. Its figures are in ``runs/signoff.csv``. Power rose by 0.55 mW with
the larger output drivers. A clean clone of 599745c passed ``.ci/run`` (9
passed, 0 failed, 814 s).
