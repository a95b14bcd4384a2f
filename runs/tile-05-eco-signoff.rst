Tile 05: ECO and SIGNOFF PASS
=============================

The only real miss of Tile 04 was six pins over the 320 ps slew limit at FF.
All six are loads of one net, the tile's configuration reset after its input
buffer: one ``INVx13_ASAP7_75t_L`` drives 71 loads over 22 fF of wire, and the
far loads see the wire's slew. The ECO stage (``make tile-eco``, 1 min 10 s)
swaps that driver for the SLVT cell of the same footprint and pins, so no wire
changes, and writes ``7_eco.odb`` and ``7_eco.gds``.

========================================  ===============  ===============
Figure                                    6_final          7_eco
========================================  ===============  ===============
Worst slew of the six pins, FF            322.1 ps         318.9 ps
Max-slew violators, both modes            6                0
Setup WNS, SS (flow report)               +1.9 ps          +1.9 ps
Hold WNS, FF, func / shift                +6.0 / +0.8 ps   +6.0 / +0.8 ps
Router violations                         0                0
========================================  ===============  ===============

The margin on those pins is thin (1.1 ps), because their slew is mostly wire.
A buffer on the far loads would give more at the cost of a detailed route.

The whole run on the ECO outputs (``signoff run signoff/txm_tile.toml -j 12
--record``, about 4 minutes) ended in::

    SIGNOFF PASS txm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with the figures written to ``runs/signoff.csv``. The tile's Vt mix is not
judged by ``signoff``: ``scripts/vt_mix.tcl`` reads SLVT 1.4%, LVT 98.5% and
RVT 0.1% of 27,126 cells, against at most 28% SLVT and at least 30% RVT, so the
leakage recovery to RVT is still to be done and stands in ``signoff/pending``.
Leakage at TT is 0.032 mW of 10.56 mW on the workload.
