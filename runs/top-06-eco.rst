Top 06: the ECO stage reworked on Top 05's routed top
=====================================================

Release 1.0 (and Top 05 before it) left the top's hold, slew and clock slew
open. Reading Top 05's databases gave four causes, each fixed in the ECO stage
of commit 96486e7 (``flow/top/eco.tcl``, ``flow/top/balance.tcl``). The runs
start from Top 05's ``6_final`` (copied to ``build/txm-dev6``), so that only the
ECO and the stages after it run again; 7 threads.

Causes, as read
---------------

- Register clock. The divider register and the clock mux hang on one tap of
  the west group's chain (``clknet_pad_west_11``). The ECO's balance added three
  delay buffers at the subtree end of that chain, behind the tap, so the
  register clock's flops fell 46 ps (SS) behind the logic strip's move: hold
  went from +4.1 ps (``6_final``, FF func, ``enable_reg`` to
  ``s_axis_tready_reg``) to -19.0 ps at sign-off. In shift mode the mux passes
  clk without the divider: its clk input arrives 59.5 ps (FF) before the
  divided clock reaches the mux, so the same path read -44.3 ps at FF shift
  already on ``6_final``, and -70.0 ps after the ECO. The ECO's hold repair
  leaves the register clock's paths out (two corners loaded mix its latency),
  so nothing mended them.
- The ECO's own route. ``samples[1234]`` (X tile 4 to ``dac_data[1234]_reg``)
  kept its route (1,737.6 against 1,732.3 ohm) but lost 11.7 fF of coupling
  (31.1 to 19.4 fF) when neighbours were rerouted to delay cells, and its path
  13 ps of wire delay: -11.3 ps at FF on ``6_eco``, where the ECO's repair had
  ended at +5.0 ps on ``6_final``'s extraction. The same ``6_eco`` read in one
  session per corner and in one session with both gave -11.3 ps alike.
- Slew. ``repair_design`` ran before the hold repair, and the delay cells were
  legalized up to a tile height away: 787 pins over 320 ps at SS.
- Clock slew. Seven reset copies hang at the far ends of two leaf wires
  (``clknet_channel_000``, ``clknet_channel_111``): 112.7 ps of slew at SS on
  ``u_reset.gen_tile[2].core_n_reg``, which is also the latest core register
  (601.8 ps).

Fixes
-----

- The ECO runs in two rounds, a session each: ``6_eco_1`` from ``6_final``,
  ``6_eco`` from ``6_eco_1`` reading its extraction. Each runs
  ``repair_design -slew_margin 20 -cap_margin 10`` and then the hold repair;
  the second round also reroutes the nets of the first one's routing markers,
  and keeps its input when there is nothing to change.
- The register clock follows the west group by as many delay buffers as that
  group gained (``clkbuf_pad_regs_eco_*``, in front of the divider and the
  mux's clk input), and the mux's clk input alone takes the buffers that level
  it with the divided clock at FF (``clkbuf_pad_shift_eco_*``). Inserting a
  net in the divided clock's source path stopped OpenSTA on an assertion in
  ``RequiredCmp::requiredsSave``; the stage rebuilds the timing graph
  (``sta::network_changed_non_sdc``) and reads the extraction again.
- Register clock pins over 60 ps of slew at SS get a buffer midway along the
  leaf wire, one for each cluster of pins within 20 um.
- X tile 7's leaf gets three delay buffers of useful skew in front (one from
  the tree stage), for the flat quadrant loop (-28.2 ps at SS in Top 05). Its
  inputs had 39 ps of hold at FF, its outputs 283 ps of setup at SS.

Top 06a: the first round
------------------------

The first round ran the code of commit 96486e7 without the last two steps,
which were written while its detailed route ran. OpenROAD reads a script as it
goes, so the commands after the route came from the edited file at the old
byte offsets: it placed the fillers, wrote the database, extracted twice and
stopped on a parse error after writing the extraction. Its outputs were
checked: no net without wires (as on ``6_final``) and one routing marker.
Later runs take their scripts from a copy made before they start.

ECO lines::

    ECO: round 1, hold before -58.485244658894814 ps
    ECO: target 558.5 ps, delay buffers to move west 3 east 1 channel 1 x_tiles 3 y_tiles 0
    ECO: register clock follows the west group by 3 delay buffers; the mux's clk input
         lags the divided clock by 59.5 ps at FF, 6 delay buffers of 9.9 ps
    ECO: clock groups after west 564.1, east 565.4, channel 552.1, x_tiles 565.5, y_tiles 558.5
    ECO: at FF the mux's clk input 178.0 ps, the divided clock 181.5 ps
    ECO: hold after 5.038192105880582 ps
    ECO: 1550 cells added, 1565 added or resized
    ECO: 2624 nets to route

Detailed route: 92 min beside the release's route on the same machine, one
DRT-1231 retry (``u_regfile.coef[119]_reg/SE``), one M3 spacing marker left
(``net11923`` at Y tile 2).

Then the Vt stage and the fast-corner hold reports (``7_vt``, from a copy of
``6_eco_1``), and the project's checks of the hierarchy:

==============================================  ===============  ===============
Figure                                          Top 05           Top 06a
==============================================  ===============  ===============
Hold at FF, func (stage report)                 -19.0 ps         -2.7 ps
Hold at FF, shift (stage report)                -70.0 ps         -2.7 ps
Setup WNS at SS after Vt (stage)                -2.7 ps          +6.1 ps
Slew or load violators at SS (Vt stage)         787              776
Clock report, SS: spread with register clock    133.2 ps         93.7 ps
Clock report, SS: latest core register          601.8 ps         581.2 ps
Clock report, SS: register clock's flops        not kept         512.1-551.0 ps
Clock report, SS: port registers' spread        37.5 ps          49.6 ps, 13 beyond 25 ps
Clock report, FF                                fail (107.2 ps)  pass
Flat timing, func SS: loop to X7                -28.2 ps         -30.3 ps
Flat timing, func SS: hold                      met              -5.4 ps
Flat timing, func FF: hold                      -19.0 ps         +2.0 ps
==============================================  ===============  ===============

What is left after the first round:

- Hold at SS on ``u_regfile.write_data[31]_reg/SI`` (-5.4 ps, flat): the
  register clock's flops now clock 46 ps later at SS against 30 ps at FF, and
  the ECO leaves the register clock's paths out of its hold repair. A hold
  repair of those paths needs a session of one corner.
- The port registers spread 49.6 ps at SS: the stream inputs (west) end 14 ps
  later than the samples (east), where the balance read both at 564 to 565 ps.
  The detailed route moved the clock arrivals after the balance.
- The tiles' own registers average 504 to 533 ps at SS in the clock report,
  while the balance counts each tile clock pin plus 210.4 ps: the tile's
  insertion in the top is about 180 ps, so every tile is balanced about 30 ps
  early. This is the constant ``tile_insertion`` of ``flow/top/setup.tcl``, the
  tile's own report at its sign-off clock slew, and it sets the tree stage's
  balance too; it is not changed yet.

Top 06: the second round
------------------------

Run from a copy of commit 96486e7's scripts on ``6_eco_1``. Its lines::

    ECO: round 2, hold before -2.7431390602048795 ps
    ECO: 1 nets of routing markers: net11923
    ECO: X tile 7's leaf clkbuf_x_tiles_111 had 1 delay buffers in front, now 3
    ECO: clkbuf_slew_eco_2_0 ... clkbuf_slew_eco_2_4 on clknet_channel_000 and clknet_channel_111
    ECO: 2 clock nets with register pins over 60 ps of slew at SS
    ECO: hold after 5.035277770429296 ps
    ECO: 606 cells added, 1393 added or resized
    ECO: 2041 nets to route

The first attempt was killed by the kernel's out-of-memory killer 82 minutes
in, in its second detailed route after a DRT-1231 retry on
``gen_y[0].u_tile/north_out[4]``, while the release's sign-off ran beside it.
The second attempt, from 03:31 UTC, met the same DRT-1231 in the third
iteration of its route (the runs repeat at a fixed thread count), freed the
nets around the whole tile as the stage then did, and routed again: 64
iterations, ending at 357 markers (violations per iteration 8,277, 515, then
9,712, 2,088, 1,463, 399, 370, 360 and 359 to 357). Round 2 took 6,548 s and
19.5 GB.

The markers: 210 metal spacing, 85 shorts, 45 cut spacing, 17 end-of-line; 219
name VDD or VSS, most on M3 along x = 145.6 um, in the channel between the
columns, against nets of the round's own repair (``net12671``, ``net12764``
and others). Four of the five clock slew buffers also stand in that channel.
The Vt stage and the fast-corner hold reports on the result:

==============================================  ===============  ===============
Figure                                          Top 06a          Top 06
==============================================  ===============  ===============
Routing markers after the ECO                   1                357
Hold at FF, func and shift (stage report)       -2.7 ps          -11.8 ps (``dac_data[817]``)
Setup WNS at SS after Vt (stage)                +6.1 ps          +0.7 ps
Slew or load violators at SS (Vt stage)         776              209
==============================================  ===============  ===============

So the second round fixed most slew misses but lost hold on tile samples into
the output strip again, since its own route moved the coupling once more, and
it broke the route in the column channel. As committed (96486e7, 4d69935),
the ECO stage is not better than its first round, and no sign-off of Top 06
was run. What follows from it:

- A repair after the route has to be sized for the coupling that its own route
  moves (a hold margin over the 13 ps seen here), or be followed by a
  metal-only pass, rather than by another full round.
- A retry on a tile pin now frees only the nets around that pin (4d69935);
  the whole-tile retry cost this run a second full route.
- The second round's cells must keep out of the column channel's M3 supply
  tracks, or its nets out of M3 there.
