Integration notes
=================

Tyrone-TXM sits between the FEC encoder and the DAC interface and is handed
over as one hard macro (``txm``) with its timing views. These notes cover what
the chip must provide around it. Ports, registers and budgets are in
*Tyrone-TXM interface*.

Clocks
------

- ``clk`` is the core clock at 1.0 GHz. The chip balances the encoder, this
  block and the DAC interface to one clock latency, so the block's insertion
  delay (at most 600 ps from the pin to a core flop) is part of the chip's
  budget.
- Clock latency from the ``clk`` pin, from the build of runs row P12 (main
  after release 1.3, views of commit 36dc087):

  ========  ===============================  ==============================
  Corner    Mean at the port registers       Range over the hierarchy
  ========  ===============================  ==============================
  SS        491 ps (register clock 498 ps)   452.2 to 535.6 ps
  TT        379 ps (register clock 360 ps)   not measured
  FF        317 ps (register clock 283 ps)   270.4 to 335.8 ps
  ========  ===============================  ==============================

  The means are sign-off's (its clock check's means over the port
  registers of ``clk`` and of the register clock at each corner), the range
  the project's clock report over every register of the top and the tiles,
  with the register clock's. Timing through the SRAMs rests on their
  typical-only model and is an estimate.
- The block makes its own register clock by dividing ``clk`` by two. The chip
  drives ``reg_phase`` from the divider of its own AXI4-Lite master: high in the
  core cycle before each rising edge of the master's register clock. The block
  then clocks its AXI4-Lite port on the same edges as the master. The divider
  needs no reset, so ``reg_phase`` must toggle whenever ``clk`` runs.
- The chip's master may be timed on ``clk`` or on its own register clock, a
  clock generated from ``clk`` divided by two that rises with ``clk`` on the
  edges that ``reg_phase`` marks. The multicycles of ``txm_chip.sdc`` count
  periods of ``clk`` at the block's pins (setup and hold at the capturing end
  for inputs, at the launching end for outputs), so they give the real
  relation in both cases: launch at a register edge, capture at the next one
  2 ns later, hold against the launch edge.
- There is no clock-domain crossing at the boundary. Every input and output is
  timed on ``clk`` or on the register clock, as the interface's Ports table
  gives.

Resets
------

Both resets are synchronous and active low, and each must be held for at least
16 core cycles. They may be applied alone or together. A core reset alone keeps
the configuration and the coefficients in use. A register reset alone stops the
line at the next superframe boundary and keeps the buffered beats.

Stream and samples
------------------

- The encoder may stall the block only through ``s_axis_tready``. The line
  never underruns if no run of n consecutive write windows holds more than
  n + 1 idle cycles, or more than n where the run begins with the first window
  after the line starts (*Tyrone-TXM specification*, Line start and stop).
- ``dac_valid`` is high in every cycle of a running line. The DAC interface
  has no back-pressure.

Scan
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` at 100 MHz. Chain
``j`` shifts through X tile ``j`` and Y tile ``j`` first, then through a share
of the top logic's flops, and the output registers of row ``j`` come last. Hold
``scan_mode`` high for the whole test session. It puts the register domain on
``clk``. ``scan_en`` selects shift and enables every clock gate. Every flop is
on a chain.

Power
-----

The supply pins are the M9 straps, VDD and VSS alternating every 5.76 um, each
1.6 um wide, over the whole die. The chip must feed every strap. The 3% static
drop of each rail is shared as 2% in the top and 1% in the tiles (each SRAM
taken at 5 mW), both measured from the M9 straps, so the chip's own grid up to
those straps is outside this budget.

The timing views against the flat run
-------------------------------------

Since release 1.2 the tile's timing views are characterized from the
tile's own timing (``scripts/tile_views.tcl``, one corner a session):
setup and hold at each input over the clock pin's and the input's slew,
clock to each output over the clock pin's slew and the load, with the late
and the early path as two arcs that conditions on ``scan_in`` keep apart
(the condition names no dependence on ``scan_in``: a timer that held
``scan_in`` constant would read one arc only). The checks at ``north_in``
come in a pair conditioned on ``last_tile``, which the top ties in each
copy. The top's constraints derate the output arcs by 5% each way, as any
cell. Release 1.1 used views from ``write_timing_model``, one number per
check and one late arc per output, with a 9% early derate on the tile.

Flat timing of the whole hierarchy (``make flat-timing``) reads both
netlists and both extractions, with the nets that cross a tile pin joined
into one. It counts the port budgets from the same register as sign-off,
the one nearest the mean arrival of the top's own registers
(``scripts/flat_reference.tcl``). ``make view-compare`` sets the top's
reading through the views beside flat timing for every class of path across
a tile's edge. On the databases of runs row P12 all 132 comparisons lie
within 5 ps, the largest 4.4 ps (setup at SS in func mode, scan out of the Y
tiles; release 1.3: 4.2 ps, release 1.2: 2.6 ps), and the top was closed
through these views; the views that release 1.1 used part from flat timing
by more than 5 ps in 76 of 120 func comparisons on its own databases.

Outline and pins
----------------

The macro is 265.92 x 552.00 um, 2.08 times as tall as it is wide, from
release 1.3 (a4ddfb1; the tile was reshaped in 2177840; release 1.2's macro
is 242.88 x 600.96 um). Its supply pins are the M9 straps over the whole die,
and its signal pins lie on two edges:

============  =============================================================
Edge          Pins
============  =============================================================
West (M6)     ``s_axis_tdata``, ``tvalid`` and ``tready`` over the SRAMs (y
              96.5 to 263 um and 289 to 455.5 um); ``clk``, ``reg_phase``,
              the resets, ``scan_*`` and the
              AXI4-Lite port in the gap between the SRAM pairs (y 264 to
              288 um)
East (M6)     ``dac_data`` and ``scan_out``, each row's 385 pins at that
              row's height (rows of 60.48 um at a pitch of 69.12 um from
              y 3.84 um); ``dac_valid`` at mid-height
============  =============================================================

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff``:

==================================  ======================================================================================================
File                                Contents
==================================  ======================================================================================================
``txm.gds``                         the top with the sixteen tiles; the SRAMs are empty cells
``txm.lef``                         abstract, supply pins on M9 (committed as ``views/txm/txm.lef``)
``txm_{ss,tt,ff}_late.lib``         timing views with the late paths, one corner each, for ``read_liberty -max``
``txm_{ss,tt,ff}_early.lib``        timing views with the early paths, for ``read_liberty -min``
``txm_chip.sdc``                    the lines the chip adds for the block (below)
``txm.v``, ``txm.spef``             the top's netlist and extraction
``txm_tile.v``, ``.spef``           the tile's netlist and extraction, which ``txm.v`` uses
``txm_{func,shift}.sdc``            constraints as resolved on the routed block, with the register that each port budget counts from named
``vt_table.csv``                    cells by threshold flavor at each level
==================================  ======================================================================================================

The views are characterized from the block's own timing on its final
database and extraction (``scripts/handoff_views.tcl``), as the tile's are:
setup and hold at every input over the ``clk`` slew (5 to 100 ps) and the
input's slew (5 to 300 ps), clock to every output over the ``clk`` slew and
the load (1 to 160 fF), and the ``clk`` pin's insertion. The late view
holds each output's latest path and the early view its earliest, so that a
chip reading both with ``-max`` and ``-min`` checks setup and hold at the
DAC interface and the stream each on the right path. The arcs carry the
block's own derates (5% on cells and wires, 10% on the SRAMs) and no clock
uncertainty. The chip must add:

- its own clock uncertainty and its margins, as for any path;
- no derate on ``txm``, since the arcs hold the block's. ``txm_chip.sdc``
  sets the instance's derates to 1.0; a chip that derates the block again
  is pessimistic by 5%;
- a multicycle of 2 for setup and 1 for hold through the register clock's
  ports (the AXI4-Lite port and ``reg_rst_n``), which the views give on
  ``clk`` although the block clocks them on every second edge, those that
  ``reg_phase`` marks. The multipliers count periods of ``clk`` (``-end`` on
  the inputs, ``-start`` on the outputs), so they hold with the master on
  either clock (Clocks). ``txm_chip.sdc`` has the lines for an instance
  named ``u_txm``.

Seven ports have no arc: ``s_axil_wstrb[3:0]`` (no register takes them),
``scan_mode`` (static, held low in func) and ``s_axil_bresp[0]`` and
``s_axil_rresp[0]`` (constant). ``scan_en`` has its at-speed arcs; held
low, it has no path.

``make handoff-compare`` reads every port class at SS and FF through the
views in a wrapper, as a chip would, with the chip's AXI4-Lite master on
``clk`` and again on its own register clock, and flat with both netlists and
extractions in the same port context, in three contexts off the tables'
grid. The reading on the register clock is also compared with the reading
on ``clk`` (``master_clocks.rpt``). On the databases and views of runs row
P12 all 288 comparisons with flat timing lie within 5 ps, and the two
readings of the chip agree in all 144 rows; each class's largest difference,
the same with either master:

==================================  =========  =========  =========  =========
Port class                          SS setup   SS hold    FF setup   FF hold
==================================  =========  =========  =========  =========
clock to ``dac_data``               -0.3       -0.2       +0.1       -0.1
clock to ``dac_valid``              +0.1       -0.1       +0.1       -0.1
clock to ``s_axis_tready``          +0.2       -0.3       +0.1       -0.1
clock to AXI4-Lite outputs          +0.5       -0.7       +0.5       -0.7
clock to ``scan_out``               +0.1       +0.1       +1.0       -0.1
stream inputs                       +0.9       -0.6       +0.4       -0.3
AXI4-Lite inputs                    +0.9       -0.5       +0.6       -0.2
``core_rst_n``                      +0.9       -0.6       +0.3       -0.3
``reg_rst_n``                       +0.7       -0.8       +0.6       -0.5
``reg_phase``                       +0.8       -0.6       -0.3       -0.3
``scan_in``                         +2.7       -0.9       +1.6       -0.8
``scan_en``                         +3.1       -0.4       +2.0       -0.2
==================================  =========  =========  =========  =========

Each figure is the largest difference of the class over the three
contexts, view minus flat in ps (a positive one reads the view more
optimistic).

The views of release 1.1 (commit 3a915aa), one late ``write_timing_model``
Liberty a corner, fail 140 of these 144 comparisons on release 1.1's
databases. The Liberty views, resolved constraints, the chip's lines and
the Vt table of runs row P12's build are committed under ``views/txm`` with
the abstract; every sign-off run builds them again and compares. Release
1.3's, which a second build of that commit wrote byte for byte, are in the
history at a4ddfb1. The netlists,
extractions and GDS are not committed (49 to 164 MB each): ``make handoff``
writes them.

Not checked
-----------

- The top's IR drop (1.33% of the 2% share in runs row P12 and in release 1.3) is static, with ideal supplies at the M9
  straps. No dynamic drop was run.
- The SRAMs are black boxes with a typical view only. Their timing is derated
  by 10% each way and their inside is not checked.
