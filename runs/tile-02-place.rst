Tile 02: placed timing at the slow corner
=========================================

The first placement of the 25-tap tile (``make tile-place``, 6 threads) missed
setup at SS in func mode by 95.3 ps before timing repair and by 12.4 ps after a
setup-only ``repair_timing``. Every failing endpoint was a shadow ``3c``
register, reached from the ``coef_data`` port through the 12-bit adder::

    Startpoint: coef_data[1] (input port clocked by clk)
    Endpoint: u_coef_bank.g_shadow[6].coef3[10]_reg
    slack (VIOLATED)   -12.4

With 600 ps of the cycle outside the tile for the broadcast bus, about 330 ps
were left for the adder. The tile now registers the bus at its pins and forms
``3c`` from that register, so a write reaches the shadow set two edges after the
bus carries it. No output depends on the exact edge, because an APPLY follows a
write by many cycles.

The same run was repeated at 19 taps with the bus register in place.

==========================  ================  ================
Figure                      25 taps, before   19 taps, after
==========================  ================  ================
Die                         91.20 x 75.60 um  83.52 x 69.12 um
Utilization after place     60.2%             60.1%
Placed cells (with taps)    about 32,000      26,595
WNS, func, SS               -12.4 ps          +2.2 ps
TNS, func, SS               -379.3 ps         0
Shift mode                  met               met
==========================  ================  ================

The worst path of the 19-tap run is now the ``north_out`` port register through
the flop's output inverter and the port buffer, with 2.2 ps to spare against the
800 ps outside budget. From ``reports/3_2_place_func.rpt``::

    Startpoint: north_out[12]_reg
    Endpoint: north_out[12] (output port clocked by clk)
    slack (MET)   2.2

``make tile-check`` passes: utilization 60.1%, 331 ports on their sides, 30
aligned north and south pairs, routing on M1 to M5, one chain through all 2,034
flops. Clocks are ideal at this stage, and no hold, fast-corner or parasitic
timing was run.

.. image:: img/tile-place-19.png
   :width: 400
