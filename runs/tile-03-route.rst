Tile 03: clock tree, routing and GDS
====================================

The placed 19-tap tile was taken through the tree, routing, fill and GDS
(``make tile-cts tile-route tile-gds THREADS=8``). Global routing had no
overflow (M2 62%, M3 43%, M4 20%, M5 3%, 162 mm of wire) and detailed routing
converged to no violations (4,705, 530, 274, 7, 2, 2, 0). Both antenna checks
found nothing, and nothing is routed above M5.

At global route the setup WNS was -61.5 ps, almost all on the ``rst_n`` fanout
inside the tile, where one buffer drove long M2 and M3 wire. Repair at global
route brought it to zero with 23 more hold buffers.

First run (slack in ps, func mode unless stated):

==========================  =============  =============  =============  =============
Figure                      Tree, SS       Tree, FF       Routed, SS     Routed, FF
==========================  =============  =============  =============  =============
Setup WNS / TNS             -2.6 / -13.1   +58.1 / 0      +1.9 / 0       +57.4 / 0
Hold WNS / TNS              +4.0 / 0       -6.6 / -13.2   +2.6 / 0       -11.3 / -22.4
Hold WNS, shift mode        -0.5           -10.4          -3.9           -16.5
Mean insertion delay        222.9          130.1          213.8          126.5
Spread over 2,034 flops     20.0           18.3           24.0           15.4
==========================  =============  =============  =============  =============

Every hold miss is ``qoff_in[1:0]`` into ``u_mapper.offset[1:0]_reg``. The
capture flop's leaf is clocked about 23 ps after the mean that the port budget
counts from, and with a zero ``-min`` input delay the path has no outside delay
at all. Delay padding for the fast corner would break the +5 ps of setup that
the same path has at the slow corner, so repair stopped (RSZ-0064). The zero
minimum is not real: the shortest path to ``qoff_in`` at the top leaves the
accumulator's state register and passes its adders and at least the wire to
the nearest tile. We set the minimum input delay of ``qoff_in`` to 30 ps, which
the top's own hold check must then keep, and reran from the tree (below).

Insertion is about 215 ps at SS against the plan's 150 ps. The tree builder
puts the 22 gated branches three levels deep and matches the ungated flops with
three delay buffers (about 45 ps). Without that matching the mean fell to
192 ps but setup fell to -67 ps, so the default tree stays. The top's budget
of 600 ps to any core flop leaves about 385 ps for the top's tree.

Second run, from the tree, with the 30 ps minimum on ``qoff_in``
(``make tile-cts tile-route tile-gds THREADS=8`` on the placed database of
Tile 02):

==========================  =============  =============  =============  =============
Figure                      Tree, SS       Tree, FF       Routed, SS     Routed, FF
==========================  =============  =============  =============  =============
Setup WNS / TNS             -2.6 / -13.1   +58.1 / 0      +1.9 / 0       +57.4 / 0
Hold WNS / TNS              +24.2 / 0      +8.0 / 0       +17.6 / 0      +6.0 / 0
Hold WNS, shift mode        +24.2          +4.2           +17.6          +0.8
Mean insertion delay        222.9          130.1          213.8          126.5
Detailed-route violations                                 0
==========================  =============  =============  =============  =============

From ``reports/6_final_func.rpt``::

    corner  setup WNS  setup TNS   hold WNS   hold TNS  clock min clock mean  clock max
    slow          1.9        0.0       17.6        0.0      202.4      213.8      226.4
    fast         57.4        0.0        6.0        0.0      117.6      126.5      133.0

These are the flow's own figures, with the extracted SPEF read at each corner.
Not run on this database: signoff's DRC, LVS, IR drop, routing trace and
whole timing. The GDS was only inspected for vias, 331 port labels and its
layers.

.. image:: img/tile-route.png
   :width: 400
