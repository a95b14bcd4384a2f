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
- Clock latency from the ``clk`` pin, from the release 1.1 build:

  ========  ===============================  ==============================
  Corner    Mean at the top's registers      Range over the hierarchy
  ========  ===============================  ==============================
  SS        524 ps (register clock 517 ps)    492.7 to 575.5 ps
  TT        405 ps (register clock 375 ps)    not measured
  FF        337 ps (register clock 294 ps)    278.6 to 361.9 ps
  ========  ===============================  ==============================

  The means are sign-off's (its timing reports' register clock pins at
  each corner), the range the project's clock report over every register of
  the top and the tiles, with the register clock's. Timing through the SRAMs rests on their
  typical-only model and is an estimate.
- The block makes its own register clock by dividing ``clk`` by two. The chip
  drives ``reg_phase`` from the divider of its own AXI4-Lite master: high in the
  core cycle before each rising edge of the master's register clock. The block
  then clocks its AXI4-Lite port on the same edges as the master. The divider
  needs no reset, so ``reg_phase`` must toggle whenever ``clk`` runs.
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

- The encoder may stall the block only through ``s_axis_tready``. Within the
  stated gap tolerance (one idle cycle per superframe on average, two within a
  bank's write window) the line never underruns.
- ``dac_valid`` is high in every cycle of a running line. The DAC interface
  has no back-pressure.

Scan
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` at 100 MHz. Chain
``j`` shifts through X tile ``j`` and Y tile ``j`` first, then through a share
of the top logic's flops, and the output registers of row ``j`` come last. Hold
``scan_mode`` high for the whole test session. It puts the register domain on
``clk``. ``scan_en`` selects shift and enables every clock gate. Every flop is
on a chain except the register clock's divider, which hangs on an early tap of
the clock tree and shifts into itself.

Power
-----

The supply pins are the M9 straps, VDD and VSS alternating every 5.76 um, each
1.6 um wide, over the whole die. The chip must feed every strap. The 3% static
drop of each rail is shared as 2% in the top and 1% in the tiles (each SRAM
taken at 5 mW), both measured from the M9 straps, so the chip's own grid up to
those straps is outside this budget.

The timing views against the flat run
-------------------------------------

From the commit after release 1.1 on, the tile's timing views are
characterized from the tile's own timing (``scripts/tile_views.tcl``):
setup and hold at each input over the clock pin's and the input's slew,
clock to each output over the clock pin's slew and the load, with the late
and the early path as two arcs that conditions on ``scan_in`` keep apart
(the condition names no dependence on ``scan_in``: a timer that held
``scan_in`` constant would read one arc only). The top's constraints derate
them by 5% each way, as any cell. Release 1.1 still used views from
``write_timing_model``, one number per check and one late arc per output,
with a 9% early derate on the tile.

Flat timing of the whole hierarchy (``make flat-timing``) reads both
netlists and both extractions, with the nets that cross a tile pin joined
into one. It counts the port budgets from the same register as sign-off,
the one nearest the mean arrival of the top's own registers
(``scripts/flat_reference.tcl``). ``make view-compare`` sets the top's
reading through the views beside flat timing for every class of path across
a tile's edge. On release 1.1's databases the views that the release used
part from flat timing by more than 5 ps in 76 of 120 func comparisons (the
loop into X tile 0 by 49.4 ps); views characterized from the same tile in 5
of 120, all on the wraps, whose tile outputs drive long top wires (up to
14.5 ps; ``runs/view-01-boundary.rst``, design review row 38).
Until that is closed, flat timing stays the reference for the paths between
the tiles and the top.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff``:

============================  ======================================================================================================
File                          Contents
============================  ======================================================================================================
``txm.gds``                   the top with the sixteen tiles; the SRAMs are empty cells
``txm.lef``                   abstract, supply pins on M9
``txm_{ss,tt,ff}.lib``        timing views, one corner each, from the func constraints
``txm.v``, ``txm.spef``       the top's netlist and extraction
``txm_tile.v``, ``.spef``     the tile's netlist and extraction, which ``txm.v`` uses
``txm_{func,shift}.sdc``      constraints as resolved on the routed block, with the register that each port budget counts from named
``vt_table.csv``              cells by threshold flavor at each level
============================  ======================================================================================================

The SRAMs come from the kit's ``fakeram7_256x256`` LEF and Liberty, which the
chip reads as well. The views of this hand-off come from the release 1.1 build (commit 3a915aa,
``runs/release-1.1.rst``), whose tile is that of record Tile 07. Both levels
are signed off there (see the README).

Not checked
-----------

- The hand-off Liberty (``write_timing_model``) carries no timing arc on the
  ports of the register clock (the AXI4-Lite port and ``reg_rst_n``), and
  one clock-to-output arc per output, its late path, so a hold check at the
  DAC interface or the stream read through it is optimistic by the early
  path's difference (design review row 39). Until the views carry both, the
  chip times those ports from the resolved SDC and the block's netlist and
  extraction, which the hand-off holds.
- The top's IR drop (1.53% of the 2% share in release 1.1) is static, with ideal supplies at the M9
  straps. No dynamic drop was run.
- The SRAMs are black boxes with a typical view only. Their timing is derated
  by 10% each way and their inside is not checked.
