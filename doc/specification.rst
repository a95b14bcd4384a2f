Tyrone-TXM specification
========================

Tyrone-TXM is the transmit mapper of a 400G coherent DSP. Every core cycle it
takes 62 four-bit symbols per polarization from the FEC encoder, buffers them by
superframe, inserts training symbols and pilots, maps the symbols to
differentially encoded 16QAM, and shapes them with a polyphase root-raised-cosine
filter at 3/2 samples per symbol. It sends 96 I and 96 Q samples per polarization
per cycle to the DAC interface, at 1.0 GHz on ASAP7 (64 GBd, 96 GSa/s).

Ports and registers are given in *Tyrone-TXM interface*. This document gives
the behaviour, the structure and the budgets. The reference model in model/
follows this document and is bit-exact with it.

The design has two levels. The tile (``txm_tile``) maps and shapes eight symbol
lanes and is hardened once and placed sixteen times, eight per polarization. The
top (``txm``) holds the frame buffer, the framers, the quadrant accumulators, the
register file, the output registers and the tiles.

Superframe and slots
--------------------

A superframe is 256 core cycles. Cycle 0 carries the training symbols and cycles
1 to 255 carry one buffered beat each. Each polarization has 64 symbol slots per
cycle. Slot ``s`` is handled by tile ``s / 8``, lane ``s % 8``, so tile 0 of a
polarization carries slots 0 to 7. Polarization X runs in the west column of
tiles and Y in the east column.

In cycles 1 to 255 of a superframe:

- slots 0 and 32 carry pilots,
- data symbol ``j`` (0 to 61) of the beat's polarization goes to slot ``j + 1``
  for ``j < 31`` and to slot ``j + 2`` otherwise.

In cycle 0, slot ``s`` carries entry ``s`` of the polarization's training table.

Symbols come in three kinds:

- data symbols, which are differentially encoded,
- fixed symbols (pilots and training symbols), which go out as given,
- zero symbols (I = Q = 0), sent while the line is not running and in the data
  slots of an idle superframe.

Symbol mapping
--------------

A four-bit symbol ``b[3:0]`` holds a quadrant field ``b[3:2]`` and a point field
``b[1:0]``. The point field selects the point in the first quadrant by Gray code:

====  ===  ===
b1b0   I    Q
====  ===  ===
00     +1   +1
01     +3   +1
10     +1   +3
11     +3   +3
====  ===  ===

The point is then turned by ``r`` quarter turns counterclockwise:

===  ======  ======
r     I       Q
===  ======  ======
0    I0      Q0
1    -Q0     I0
2    -I0     -Q0
3    Q0      -I0
===  ======  ======

For a data symbol, ``b[3:2]`` is the quadrant increment ``d``. The quadrant state
of the polarization is updated first, ``q(n) = (q(n-1) + d) mod 4``, and the point
is turned by ``r = q(n)``. The state runs in slot order through all 64 slots of
a cycle and on into the next cycle, across lanes and tiles.

For a fixed symbol, ``r = b[3:2]`` and ``q`` is unchanged. A zero symbol leaves
``q`` unchanged too.

The quadrant state is cleared to 0 by the core reset only. It is kept while the
line is stopped, through idle superframes and across a disable and enable.

Pilots
------

A pilot is an outer-amplitude QPSK point: the fixed symbol ``{a, c, 1, 1}``,
whose magnitude is 3 on both axes and whose quadrant ``{a, c}`` comes from a
PRBS-15 of its polarization.

The PRBS is the polynomial x^15 + x^14 + 1 in Fibonacci form. Its state
``p[14:0]`` steps by ``o = p[14] ^ p[13]``, ``p = {p[13:0], o}``, and each step
gives the bit ``o``. At the training cycle of every superframe the state is
loaded from the polarization's seed register. Cycle ``c`` (1 to 255) then takes
four steps, with bits ``o0`` to ``o3`` in order. The pilot in slot 0 is
``{o0, o1, 1, 1}`` and the pilot in slot 32 is ``{o2, o3, 1, 1}``. A seed of zero
gives pilots in quadrant 0 only. A seed write takes effect at the next training
cycle.

Frame buffer
------------

The frame buffer is four 256-word by 256-bit single-port SRAMs in two banks.
Each bank has one SRAM per polarization, and a word holds one polarization's 248
bits of a beat (its upper 8 bits are written as zero). A bank holds 255 beats.

A state named at an edge (full, free, set) is the one held in the cycle before
that edge.

Writing. An accepted beat goes into the input register at the edge that accepts
it (``s_axis_tvalid`` and ``s_axis_tready`` both high), and is written into the
writer's bank at the next edge, at the next free address from 0 upward. The bank
counts as full from the edge that writes its 255th beat.

The writer owns one bank. When the 255th beat of that bank is accepted, the
writer moves to the other bank at the same edge if that bank is free (neither
full nor being read) or becomes free at that edge. Otherwise the writer waits,
and moves at the edge at which the other bank becomes free. A beat accepted at
that edge is the first beat of the released bank, written one edge after the
bank's last read.

Reading. The reader owns at most one full bank. At the edge that puts a training
cycle into the framer (a training edge), the reader takes the full bank if there
is one and reads its word 0 at the same edge. Word ``b`` is read at the training
edge plus ``b``, and its symbols are framed one edge later as cycle ``b + 1``.
The bank becomes free at the edge that reads word 254.

Ready. ``s_axis_tready`` is a register, set at every edge. It is high after an
edge when ``core_rst_n`` is high at that edge, the core datapath is out of
reset, ENABLE was set before the edge, and, counting a beat accepted at that
edge, either the writer owns a bank with room for another beat or the writer
waits and the next edge reads word 254 of the other bank. When the writer was
waiting, ``s_axis_tready`` therefore rises in the cycle that ends with the last
read of the released bank. A bank's write window runs from its own release edge
to the release edge of the other bank, both included. A bank has 257 accepting
edges for its 255 beats, 256 for the first bank written after the line starts.

Line start and stop
-------------------

The line is either stopped or running. While stopped, the framer sends zero
symbols with no valid flag, and ``dac_valid`` is low for their samples.

- A stopped line starts at the first edge at which ENABLE is set and a bank is
  full. That edge is a training edge.
- A running line has a training edge every 256 cycles. At a training edge with
  ENABLE clear, the line stops instead, and the cycle is not a training cycle.
- At a training edge with ENABLE set and no full bank, the block sends an idle
  superframe: training and pilots as usual, zero symbols in all data slots, and
  the quadrant state kept. The underrun count in STATUS goes up by one (it
  wraps at 256), and the reader tries again at the next training edge.

Disabling keeps both banks, their fill and their order. A partial bank is
completed after ENABLE is set again, and the line restarts at the first edge
with a full bank, oldest bank first. A register reset alone clears ENABLE, so it
stops the line in the same way and keeps the banks.

Encoder gaps. The line takes 255 beats in every 256 cycles. An encoder that is
always valid is throttled by ``s_axis_tready``. The line never underruns if no
run of n consecutive write windows holds more than n + 1 idle cycles
(``s_axis_tvalid`` low while ``s_axis_tready`` is high), or more than n where
the run begins with the first window after the line starts. Beyond that, an
idle superframe can be sent, and nothing is dropped.

Shaper
------

The prototype has ``TAPS`` = 19 coefficients ``h[k]`` of 10 bits, signed and
programmable. The RTL parameter accepts odd lengths from 19 to 33, and 19 was
chosen after trial synthesis (see Sizes). With
``C = (TAPS - 1) / 2`` and the symbols of a polarization numbered continuously
(``i = 64 n + s`` for slot ``s`` of cycle ``n``), the upsampled sequence is
``u[3 i]`` = the symbol's level and zero elsewhere. Output sample ``m`` of a
polarization (``m = 96 n + j``) is

    y[m] = sum over k of h[k] u[2 m + C - k]

computed separately for I and for Q. Each output uses one polyphase branch of 6
or 7 taps. Samples ``96 n`` to ``96 n + 95`` form output cycle ``n``. They use
symbols of cycles ``n - 1``, ``n`` and ``n + 1``. Whatever the framer sends counts
here, so samples next to the start and stop of the line use zero symbols.

The sum is kept at full precision. It is then rounded at the programmed shift
``S`` (0 to 15) to nearest with ties to even, ``round(y / 2^S)``, and saturated to
8-bit two's complement (-128 to 127).

Coefficients and shift are double-buffered. Writes go to the shadow set. APPLY
makes all sixteen tiles copy the shadow set to the active set, with the swap
carried by the first cycle of the next superframe (at its training edge), or by
the next framed cycle if the line is stopped. Output cycle ``n`` uses the set
that is active for it: the new coefficients and the new shift both start with
the output cycle that carries the swap, so no output cycle mixes two sets. APPLY
reads 1 until every tile has switched. APPLY reads 0 again at most 12 core
cycles after the edge that frames the cycle carrying the swap. While it reads 1, writes to SHIFT and COEF
are refused with SLVERR and change nothing.

Latency
-------

Latency counts core edges from the edge that reads a word of the frame buffer
to the edge that puts that cycle's samples on ``dac_data``. It is 10 cycles,
against the limit of 11.

====  =====  ===================================  ==================================================
Edge  Level  Register                             Work in the cycle before it
====  =====  ===================================  ==================================================
0     top    SRAM read                            bank and address selection
1     top    framer                               SRAM data, pilot and training insertion
2     tile   symbol input                         distribution to the sixteen tiles
3     tile   lane sum and lane prefix             mod-4 sum of the data lanes' increments
4     tile   quadrant offset                      loop through the top's quadrant accumulator
5     tile   mapped symbols                       offset plus prefix, Gray map, rotation
6     tile   own, previous and next edge symbols  exchange with neighbour tiles
7     tile   filter window                        wrap selection in the last tile
8     tile   partial sums                         coefficient select and carry-save tree
9     tile   samples                              final add, rounding, saturation
10    top    output                               wire to the east edge
====  =====  ===================================  ==================================================

At the ports the bench measures it during a stall of an encoder that is always
valid. The first cycle with ``s_axis_tready`` high ends with the edge that reads
word 254 of the released bank. The latency is the number of edges from that edge
to the edge after which ``dac_data`` holds the samples of that superframe's
cycle 255.

Quadrant accumulator
--------------------

Each tile registers the mod-4 sum of the increments of its data lanes (edge 3)
and sends it to the top on ``qsum_out``. The top's accumulator for the
polarization forms the exclusive prefix over tiles 0 to 7, adds its state, and
returns tile ``k``'s starting quadrant on ``qoff_in``. At the same edge (edge 4)
the state adds the total of all eight tiles. This is the only loop of the
design, two bits wide and one cycle long, from the tile's sum register through
the top to the tile's offset register.

Tile exchange and wraps
-----------------------

With ``E = (C + 1) / 3`` (3 at 19 taps), a tile needs ``E`` symbols from each
neighbour. It sends its first ``E`` mapped symbols south (``south_out``) and its
last ``E`` north (``north_out``), and registers what it receives at edge 6.

- Tile ``k`` takes tile ``k + 1``'s first symbols of the same cycle on
  ``north_in``. The last tile (``last_tile`` high, tile 7) takes tile 0's first
  symbols of the next cycle: it skips its own exchange register and loads
  ``north_in`` straight into its window register at edge 7. This north-going
  wrap is one cycle from tile 0's mapped register to tile 7's window register.
- Tile ``k`` takes tile ``k - 1``'s last symbols on ``south_in``. Tile 0 takes
  tile 7's last symbols of the previous cycle, through one register at the top
  in the channel at mid-column. That register splits the south-going wrap into
  two half-column paths.

Control and clocks
------------------

The core clock ``clk`` runs at 1.0 GHz. The register clock ``reg_clk`` is
``clk`` divided by two inside the block and clocks the AXI4-Lite port and the
register file. Its phase comes from ``reg_phase``, which the chip drives from
the divider of its own AXI4-Lite master, high in the core cycle before each
rising edge of the master's register clock.

``reg_phase`` is sampled by a port register on ``clk``, whose inverse enables a
clock gate on ``clk``. The gate passes the clock pulse that follows each cycle
in which the port register holds 0, so ``reg_clk`` rises on those edges of
``clk`` itself and is high for ``clk``'s high half. The divider thus keeps the
master's phase, needs no reset and cannot fall out of phase. The gate and the
scan clock mux sit on an early tap of the core tree, so that the register-clock
flops are clocked with the core flops. Every path between the two clocks is
synchronous and timed, and the block has no clock-domain crossing. A
register-clock flop that reads a core flop takes the value held before their
common edge, in simulation of the RTL as in the netlist.

Coefficient and shift writes go into the register file and, over a broadcast
bus registered in the core domain (``coef_addr``, ``coef_data``, ``coef_we``),
into every tile's shadow registers, where ``3 c`` is formed as each coefficient
loads. The tile registers the bus at its pins, so a write reaches the shadow set
two edges after the bus carries it.

The swap flag travels with the symbols of the superframe's first cycle. The
tiles change the active coefficients at the edge at which the flag enters the
window register, and the active shift one edge later, so that the cycle that
carries the flag is the first to use the new set in both stages. The
configuration reset reaches the active shift one edge after the active
coefficients for the same reason, so no output cycle is rounded with the shift
of another set.

The swap flag is held, from its issue at the top to the tiles' rounding stage,
in registers that only the configuration reset clears. An APPLY that has been
issued therefore completes during a core reset.

Resets
------

Both resets are synchronous and active low, and each is sampled by a port
register and pipelined inside the block.

==============  =================  ============================================================  ===================
Reset           Clock              Clears                                                        Minimum length
==============  =================  ============================================================  ===================
``core_rst_n``  ``clk``            buffer control, framers, PRBS, quadrant state, tile            16 core cycles
                                   pipelines, ``dac_valid``, STATUS
``reg_rst_n``   ``reg_clk``        register file; through ``cfg_rst_n`` every tile's shadow      16 core cycles
                                   and active coefficients and shift, and the swap flags
==============  =================  ============================================================  ===================

``dac_data`` has no reset of its own. It follows the tiles' sample registers,
so it reads zero from the fourth core edge after the edge that samples the
reset.

The minimum lengths cover the port register, the reset pipelines (three core
edges to the tiles) and, for ``reg_rst_n``, a rising edge of ``reg_clk`` in any
phase. A shorter pulse may be missed.

- The register file takes its reset values at the ``reg_clk`` edge after the
  one that samples ``reg_rst_n`` low.
- ``dac_valid`` falls at the third core edge after the edge that samples
  ``core_rst_n`` low, and ``s_axis_tready`` can rise again from the third core
  edge after the edge that samples its release.
- A reset asserted again after a release that its port register has sampled
  acts as a new reset.

- A core reset alone empties both banks, stops the line, clears the quadrant
  state and the underrun count, and holds ``s_axis_tready`` and ``dac_valid``
  low. The register file, the coefficients in use and ENABLE are kept, so after
  the reset the line restarts with the programmed set once a bank is full.
- A register reset alone resets the register file (ENABLE clear, coefficients,
  shift and training tables zero, seeds 0x7FFF) and the tiles' coefficient sets.
  The line stops at the next training edge and keeps its banks. Samples
  launched during the reset and for 16 cycles after it may use either set.
- The AXI4-Lite port accepts no request while either reset is active in the
  logic behind it (``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready``
  low), and a request accepted before is carried out. The register reset
  clears a response still pending (*Tyrone-TXM interface*, Transfers).

The coefficients in use are thus always reset together with the register file,
so a readback always matches the set in use once an APPLY has completed.

Scan
----

Every flop is a scan flop. ``scan_mode`` selects ``clk`` for the register
domain and opens the divider's clock gate, so that every chain shifts on
``clk``. ``scan_en`` selects shift and is
the clock gates' test enable. Each tile has one chain. Top chain ``j`` runs from
``scan_in[j]`` through X tile ``j`` and Y tile ``j``, then through the top
logic's share of flops and the output registers of row ``j``, to
``scan_out[j]``. The RTL connects the tiles in this order, and the top's own
flops are stitched in after placement. ASAP7 scan flops have no asynchronous
reset, which the synchronous resets allow.

Clock gates (ICG cells) serve the coefficient banks, the register file, the
training tables and the register clock's divider. The enable of each gate in
front of the coefficient, register file and training registers includes their
reset, so that they see the synchronous reset.

Structure
---------

Top (``txm``):

- ``txm_frame_buffer``: writer, reader and the four SRAM wrappers (``txm_sram``)
- ``txm_framer`` (one per polarization): slot assembly, pilots, training cycle,
  PRBS
- ``txm_quadrant_acc`` (one per polarization)
- ``txm_regfile``: AXI4-Lite slave and registers
- ``txm_clock_divider`` and ``txm_clock_mux``: register clock
- output register strip and the mid-column wrap registers
- sixteen ``txm_tile``

Tile (``txm_tile``):

- ``txm_mapper``: input register, lane prefix, offset, Gray map and rotation
- ``txm_exchange``: edge symbols and the filter window
- ``txm_coef_bank``: shadow and active coefficients and shift
- ``txm_shaper``: partial sums, final add, rounding and saturation

Sizes
-----

The tile was planned at about 22,000 cells with 25 taps. The first synthesis
of the full tile (LVT and SLVT at the slow corner, before any buffering) gave
the counts below, and ``TAPS`` was then set to the odd length that comes
nearest 22,000.

=====  ===========  =======  ================
Taps   Tile cells   Flops    Cell area (um2)
=====  ===========  =======  ================
25     29,530       2,308    3,724
21     26,405       2,143    3,330
19     24,891       2,033    3,120
=====  ===========  =======  ================

The ASAP7 flops have only an inverted output, which accounts for about 3,400
inverters of the 25-tap count. Throughput does not depend on ``TAPS``.

===================================  ==============================
Item                                 Planned
===================================  ==============================
Tile cells                           about 25,000 at 19 taps
Top cells of its own                 14,000, with 3,073 output flops
Whole block                          about 410,000 cells and 4 SRAMs
Channels                             10 um at most
===================================  ==============================

The floorplan, the clock tree and the power grid are described in *Tyrone-TXM
physical plan*, with the sizes measured after synthesis.

RTL freeze and outline
----------------------

The RTL is frozen at commit 0837e1a. Any later change to it needs a reason
from a report, a review finding or a failing test, named in its commit. One
change followed: commit 622fb56 links the tile chains in the RTL (``scan_in[j]``
to X tile ``j`` to Y tile ``j`` to ``scan_out[j]``), because the sign-off's
equivalence check compared the tiles' ``scan_in`` pins, which the stitch had
rewired (review finding 18). The outline is fixed as follows, with the tile
wider than tall so that the top is about twice as tall as it is wide (until
release 1.2 the tile was 83.52 x 69.12 um and the top 242.88 x 600.96 um, 2.47
to 1; review finding 46):

=======================  =========================================================
Item                     Size
=======================  =========================================================
Tile                     95.04 x 60.48 um, 58.3% of its core at the floorplan
Top                      265.92 x 552.00 um, 2.08 times as tall as wide
Channels                 8.64 um between tile rows, 4.80 um between the columns
Strips                   logic strip 25.31 um, output strip 12.48 um
=======================  =========================================================

Both levels are placed and routed inside this outline, and the physical plan
gives where each block stands within it. The RTL is unchanged by the new
outline. Release 1.3 is the first release built at it.

Releases
--------

Release 1.0 is commit 761ec2f: one ``make signoff`` of it from a fresh clone
builds both levels from this RTL to GDS, runs the sign-off of each and writes
the hand-off views. The tile is signed off; the top is not, and what it misses
is listed in the README and the sign-off's pending list of that commit.


Release 1.1 is commit 3a915aa: one ``make signoff`` of it from a fresh clone
builds both levels from this RTL to GDS, and the sign-off of each gives
SIGNOFF PASS; the project's checks of the hierarchy pass on its databases.

Release 1.2 is commit ce38248: one ``make signoff`` of it from a fresh clone
builds both levels from this RTL to GDS, and the sign-off of each gives
SIGNOFF PASS; the project's checks of the hierarchy pass on its databases,
the comparisons of the tile's and the hand-off timing views with flat timing
among them. A second build of the commit gives the same databases and views
byte for byte. At that release the committed views, the integration notes' clock latencies
and the Vt report came from its build. The RTL is the same as in the
earlier releases.

Release 1.3 is commit a4ddfb1: the outline of this section, 265.92 x 552.00
um and 2.08 times as tall as wide, with the tile at 95.04 x 60.48 um. One
``make signoff`` of it from a fresh clone builds both levels from this RTL
to GDS, and the sign-off of each gives SIGNOFF PASS; the project's checks of
the hierarchy pass on its databases, the comparisons of the tile's and the
hand-off timing views with flat timing among them. A second build of the
commit gives the same databases and views byte for byte. At that release the committed
views, the integration notes' clock latencies and the Vt report came from
its build. The RTL is the same as in the earlier releases.

After release 1.3 the RTL changed at the ports (the register reset clears
pending responses, ``s_axis_tready`` closes at the edge that samples a core
reset, the register clock comes through a clock gate) and the chip's
constraints count the register ports' multicycles in ``clk`` periods at
both ends. Main with these changes is built from RTL at the same outline and
signed off at both levels (runs row P12); it is not a release. The
committed hand-off views of the top, the integration notes' clock latencies
and the Vt report come from that build; the tile's views are release 1.3's,
which that build wrote again byte for byte.
