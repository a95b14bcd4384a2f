Top 01: first placement of the top
==================================

The first placement of the top on the placed 19-tap tile
(``make top-synth top-views top-floorplan top-place top-flat``) missed setup at
SS in func mode by 506.6 ps, with a TNS of -226 ns at the top alone and
-2,393 ns in the flat run, most of it the core reset into every tile flop.
Shift mode met. The top's own logic synthesized to 16,370 cells with 5,028
flops and 35 clock gates. Placement added 5,782 repair buffers.

The misses came from the RTL's structure, not from the wires alone:

================================================  ==========  =======================================
Cause                                             Worst (ps)  Fix
================================================  ==========  =======================================
one core-reset flop drives all tiles and the      -475        dac_data loses its reset, one reset
3,072 output reset gates                                      copy per tile, kept apart
identical framer flag registers merged by         -313        framer output registers per column
synthesis across both columns                                 and tile, kept apart
buffer control shared by SRAMs at opposite ends   -219        control copy per polarization, SRAM
of the die                                                    pairs moved next to the mid gap
AXI4-Lite address port straight into the read     -215        address and write data registered at
mux                                                           the edge that raises ready
Y quadrant loop crossing the X column twice       -126 flat   Y accumulator in the column channel
================================================  ==========  =======================================

From the flat run (``reports/flat_slow.rpt``), the paths that the specification names:

=======================================  ============  ============
Path                                     X (ps)        Y (ps)
=======================================  ============  ============
Quadrant offset to tile 7                +60.6         -126.2
North wrap, tile 0 to tile 7             +208.4        +210.1
South wrap, tile 7 to the wrap register  +530.4        +537.4
South wrap, wrap register to tile 0      +564.1        +481.5
Tile to output registers                 +674.5        +759.2
=======================================  ============  ============

Both wraps meet with margin at placement. Clocks are ideal, and no tree,
routing, hold repair or fast corner was run.
