Tile 04: first whole sign-off run
=================================

``signoff run signoff/txm_tile.toml -j 12`` on the routed tile of Tile 03
(6_final.odb and 6_final.gds) took about 4 minutes. Every check passed or had
nothing to judge except two:

- electrical: six pins over the 320 ps slew limit at FF in both modes, by at
  most 2.1 ps (``place1726/A`` 322.1 ps, ``_24792_/B`` 321.9 ps). The fix is an
  ECO on the routed database.
- record: ``runs/signoff.csv`` had no row yet.

The failures printed for every other check were pending rows written before the
tile was routed, under which nothing failed any more. They were removed.

==========================  ===================  ==========================
Figure                      Limit                Measured
==========================  ===================  ==========================
Setup slack, SS / TT / FF   0                    +3.9 / +36.4 / +54.7 ps
Hold slack, SS / TT / FF    0                    +17.6 / +10.2 / +3.1 ps
Clock latency (SS)          150 ps planned       213.8 ps
Clock skew                                       23.9 ps
Port-register skew          sign-off window      12.6 ps
Clock slew at TT            60 ps                22.8 ps
Router violations           0                    0
DRC                         no rule beyond       0 (10,227 markers in 10
                            stock blocks'        rules that stock blocks
                                                 break, not judged)
LVS (traced)                clean                clean
IR drop at the landings     1%                   0.35% (2.48 mV)
Power at TT, workload       none                 10.56 mW (leakage 0.032 mW)
Lines / branches            90%                  100% / 100%
Mutants all / control       85% / 70%            100% / 95%
Utilization                                      62.8%
==========================  ===================  ==========================

The first IR run fed the tile over its whole M5 straps (0.27%). Fed only at the
180 landing points per net where the top's M8 steps down
(``scripts/tile_landings.tcl``), it reads 0.35%.

Notes from the run: equivalence and the RTL comparison were made with
``scan_en`` low, and ``scan_out`` was not compared; the chain itself is covered
by the scan shift simulation. The kit has no antenna rules. ASAP7 has one set of
RC rules for both corners. Power and leakage are at TT, so the Vt mix and the
leakage at the recovered Vt mix are still to come.
