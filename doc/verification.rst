Verification
============

Tyrone-TXM is verified against a bit-exact Python model of the specification
(model/) and by two self-checking benches, each written from the specification
apart from the RTL. ``make ci`` runs both benches through ``signoff`` with line
and branch coverage and mutants, and the four-state check.

Reference model
---------------

The model covers the framer (training cycle, pilots from the PRBS-15, data
slots, zero symbols while stopped, idle superframes), the quadrant state and
the mapping, the polyphase shaper with rounding half to even and saturation,
and the swap timing of coefficient sets. It also has a register-level model of
one tile, used for the tile vectors. Every run of ``model/gen_cases.py`` wires
eight tile models as in the top and checks them against the line model over 300
frames of each polarization, checks the shaper against a direct convolution,
and checks that every tie, odd multiple and rail reachable at each shift was
met in the rounding vectors.

Top bench
---------

The top bench has its own cycle-accurate model of the specification. Every run
compares ``dac_valid``, ``s_axis_tready`` and all 384 samples of ``dac_data``
with it in every cycle outside the reset windows below, and checks every
AXI4-Lite response. At every ``reg_clk`` edge it predicts ``awready``,
``wready``, ``arready``, ``bvalid`` and ``rvalid`` from the reset pipelines and
the requests, and ``s_axis_tready`` must be low after every edge from the one
that samples a core reset to two edges after the one that samples its release.
Because the sign-off runs every bench run on the synthesized and the final
netlist, these edge-exact checks also hold the netlist to the RTL. The
workload run also compares every valid cycle with the reference model's
vectors, bit for bit.

================  ==========================================================================
Run               What it covers
================  ==========================================================================
``workload``      configuration, APPLY, ENABLE, an always-valid encoder, the two figures
``gaps``          one gap per write window, two in one window (no underrun), three in one
                  window (one idle superframe, underruns 1, no beat lost)
``core_reset``    core reset alone in mid-traffic and at the stall, access right after it
``reg_reset``     register reset alone, with the line running, stopped, during an APPLY and
                  during a bus write
``resets``        both resets together from time zero and in mid-traffic
``transfer``      a core reset on each cycle of a bus write and of an APPLY in flight
``apply``         shift only, doubled coefficients with shift plus one, APPLY while pending
``enable``        first and last valid cycles after enable, disable and underrun
``axil``          requests that meet on one address, SLVERR cases, TRAIN at the training edge
``rounding``      ties both ways at shifts 1 to 14, saturation at both rails at shifts 0 to 6
``power_up``      the resets apart from power-up with no request, responses low at the end
                  of the register reset, the first write after it, STATUS at the edges that
                  start and stop the line and at an idle superframe
``reset_timing``  a core reset released on each register clock phase with a write offered
                  at the release, short releases between two core resets, pending
                  responses against six orders of the two resets
================  ==========================================================================

The bench holds these tolerances where the specification leaves a window:
``dac_data`` is not judged from the start of a core reset to 17 cycles after it
ends (it must read zero in between), an output cycle may use the old or the
reset coefficient set from 10 cycles before a register reset to 16 after it,
but never a mix. A STATUS read accepted at or before the edge of a change
returns the old value and one accepted two cycles after it the new one. Only a
read that meets the first edges of a core reset may return the value of any of
the five cycles before its accepting edge.

Tile bench
----------

The tile bench drives the tile from the model's vectors: random symbols and
flags, quadrant offsets, neighbour symbols, coefficients and shifts, core and
configuration resets, and directed windows for rounding. It checks
``qsum_out``, ``north_out``, ``south_out``, ``samp_i`` and ``samp_q`` in every
cycle after reset, with ``last_tile`` low and high.

Mutants
-------

``signoff`` draws 50 mutants per level. Both levels pass their bars. The
survivors of the runs so far, and why no test reaches them:

- Top, ``u_coef_bus.coef_we`` stuck at 1 in one tile's shadow write: the top
  never changes the bus data without a write, so the tile sees the same value
  again. The tile bench, which drives the bus freely, catches the same change.
- Top, ``u_regfile.write_ok`` stuck at 1 in a COEF clock-gate enable: the
  register's own data select still checks the write, so only the gate opens.
- Tile, ``shift_rst_n`` stuck at 1: after a configuration reset the
  coefficients are zero, so every sample is zero whatever the active shift,
  and the next swap loads the reset shadow shift. The reset is kept so that
  the shift is never unknown in simulation.

Four-state check
----------------

``scripts/fourstate.sh`` runs the top RTL in Icarus from an all-unknown start.
It first applies the resets apart, as at a power-up (the core reset for 16
cycles, the register reset from cycle 24 for 16), with ``bready`` and
``rready`` low, and checks that ``bvalid`` and ``rvalid`` are known and low
when the register reset ends. It then checks that ``s_axis_tready``,
``dac_valid``, the AXI4-Lite valids and readies and ``scan_out`` are known from
the first cycle after each reset: both together, the core reset alone and the
register reset alone, each at 16 cycles.
Response codes and data are payload and are left out. The tiles are replaced by
a module whose outputs are all unknown, which shows that no control output
depends on tile data. It fails on the planted fault that removes ``dac_valid``'s
reset (``tests/faults``).

Checks of the hierarchy
-----------------------

These read both levels flat, the top's netlist and extraction with the tile's
on all sixteen copies, and each ends in a PASS or FAIL line (``flow/hier.mk``).

- ``scripts/flat_timing.tcl`` times func and shift mode at SS and FF, each in a
  session of its own, and lists the quadrant loop, the wraps and the tile to
  output paths. Each net that crosses a tile pin is split between the two
  extractions, and a driver given one part sees only pin capacitance on the
  other. ``scripts/spef_stitch.py`` joins the two parts at the tile pin, with
  coupling capacitance grounded, and the session reads the joined nets last.
  It fails on any negative slack, and on any driver whose net is partly or
  wholly without parasitics, unless the driver has no load, as the tree
  builder's dummy loads (``clkload*``) do.
- ``scripts/clock_tree_report.tcl`` reads every register clock pin of the
  hierarchy, the SRAMs' included, and fails on insertion over 600 ps (core)
  or 700 ps (register clock), a spread over 100 ps, or a port register more
  than 25 ps from the port registers' mean. It failed on the placed top, whose
  clock has no tree.
- ``tests/scan/chain_lengths.tcl`` traces the eight top chains through the
  tiles' databases and fails on a fork, a break, a loop or a flop on no chain
  or on two. It also fails unless chain ``j`` starts with X tile ``j`` followed
  directly by Y tile ``j``, as the RTL connects them.
  ``scripts/scan_shift.sh`` then shifts a pattern through every chain at its
  traced length. A broken link (``tests/scan/break_link.tcl``) made both fail.

On the routed top of Top 04, flat timing misses setup on the quadrant loop to
tile Y7 by 20.7 ps (func, SS) and hold on the tile-to-output paths in both
modes, by up to 36.4 ps at SS and 55.7 ps at FF. Before the boundary nets were
joined it read that loop as met and the hold misses about 42 ps (SS) and 23 ps
(FF) too deep. The clock report reads a spread of 127 ps at SS. The scan trace
and shift passed on it: seven chains of 4,721 flops and one of 4,720, 37,767
flops in all (the divider held off), shifted for 9,506 cycles. Its chains were
stitched in the earlier order, with the tiles in the middle, so the trace now
fails on it. On a placed top in the new order the trace and shift pass with the
same lengths and cycles.

Not verified
------------

- The UNDERRUNS count wrapping at 256, writes to STATUS, and requests on the very
  edge at which a reset is first sampled.
- Other values of ``TAPS`` than 19.
- Equivalence and the RTL comparison of the routed top of Top 04. Its stitch
  rewired the tiles' ``scan_in`` pins, which both checks report as
  differences, and the RTL comparison leaves ``qoff_x[1]`` undecided beside
  them. With the tiles' chains connected in the RTL, both checks pass on a
  placed top and prove every register. ``qoff_x[1]`` is also proved on the
  routed netlist of Top 04 once its X tiles take ``scan_in`` as the RTL does,
  so the undecided point came from the differences and not from synthesis.
  Release 1.3's sign-off passes both checks on its routed top, built in the
  new order (equiv 6 of 6, rtl 6 of 6, ``runs/release-1.3.rst``), and so
  does the sign-off of runs row P12, the build of the RTL with the register
  clock through a clock gate (equiv 6 of 6, rtl 6 of 6, gate-level
  simulation 24 of 24, ``runs/top-12-resets.rst``). Gate-level simulation
  of the top passes.
