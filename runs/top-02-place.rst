Top 02: placement after the RTL copies and the new floorplan
============================================================

Top 01 missed by 506.6 ps. We changed the RTL (kept register copies for the
reset, framer and buffer-control fanout, registered AXI4-Lite addresses,
``dac_data`` without a reset) and the floorplan (SRAM pairs against a 24 um gap
at mid-height, Y accumulator in the column channel), and added setup repair to
the top's placement. The run was made from a clean clone of commit 19465f9 with
``make tile-place tile-check top-place top-flat top-check THREADS=6`` (9 min 16 s
in all).

==============================  ============  ============
Figure (SS, func)               Top 01        Top 02
==============================  ============  ============
Top's own cells at synthesis    16,390        13,926
Flops                           5,028         5,224
Placed WNS, top with tile views -506.6 ps     0 (worst +17.6)
Placed TNS                      -226 ns       0
Placed hold (ideal clocks)      +21.0 ps      +21.1 ps
Flat worst path                 -506.6 ps     +33.3 ps
Quadrant loop to X7 / Y7        +60.6 / -126  +33.3 / +68.7
North wrap X / Y                +208 / +210   +210 / +210
South wrap, both hops, X        +530 / +564   +542 / +545
South wrap, both hops, Y        +537 / +482   +537 / +564
==============================  ============  ============

From ``reports/3_3_detail_place_func.rpt``::

    into tiles, qoff_in*      17.6  gen_x[0].u_tile/qsum_out[0] -> gen_x[7].u_tile/qoff_in[1]
    into tiles, north_in*    199.6  gen_x[0].u_tile/south_out[6] -> gen_x[7].u_tile/north_in[6]
    into the SRAMs           269.8  u_buffer.gen_pol[0].copy_read_bank_reg/QN -> u_buffer.u_sram_a_x.u_ram/ce_in
    stream inputs            147.6  s_axis_tvalid -> u_buffer.fill[7]_reg/D

The quadrant loop is now the worst path at both levels of analysis. About
300 ps of it is the roughly 520 um of wire from tile 0 to tile 7 and back, and
the rest is the prefix logic of the accumulator, so the floorplan has little
more to give. If the clock tree's skew eats the 33 ps, the fall-back is
a register on the sums at the top, which takes the spare pipeline stage and
raises the latency to 11 cycles, the limit.

Open after this run: 30 pins over the 320 ps slew limit at placement (worst
357 ps, left for repair after the tree), and everything from the clock tree on.
The floorplan check passes with the fullest channel at 8%. The same flow on the
working tree gave figures within 0.4 ps of these.

.. image:: img/top-place.png
   :width: 250
