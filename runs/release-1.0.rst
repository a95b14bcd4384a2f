Release 1.0: one clean ``make signoff`` of commit 761ec2f
=========================================================

Commit 761ec2f was cloned into an empty folder on this machine, with no
``build/`` folder, and built with one command::

    make signoff        # scripts/signoff.sh: tile 6 threads, top 8, signoff -j 8

It ran from 23:26 to 03:36 UTC (14,999 s, 4 h 10 min). Every step's verdict and wall time,
as ``scripts/signoff.sh`` wrote them to ``build/signoff-logs/verdicts``:

==================  =======  =========  ==================================================
Step                Verdict  Wall time  What it gave
==================  =======  =========  ==================================================
tile-flow           PASS     1,822 s    tile from RTL to ``8_vt`` and its GDS
tile-signoff        PASS     362 s      ``signoff run --release``: SIGNOFF PASS, 27 passed
tile-vt-mix         PASS     1 s        SLVT 0.4%, LVT 15.7%, RVT 83.9% of 27,085 cells
tile-scan-shift     PASS     90 s       one chain of 2,034 flops shifts clean
top-flow            PASS     10,562 s   top from RTL through the ECO and Vt stages to ``7_vt``
top-vt-mix          PASS     6 s        SLVT 0.6%, LVT 64.2%, RVT 35.1% of 27,425 cells
flat-timing         FAIL     617 s      see below
clock-report        FAIL     216 s      spread 120.1 ps at SS with the register clock
top-scan-shift      PASS     556 s      8 chains (7 x 4,721 and 4,720 flops), 9,506 cycles
fourstate           PASS     1 s        control outputs known after each reset
top-signoff         FAIL     1,862 s    ``signoff run --release``: 25 passed, see below
handoff             PASS     159 s      ``build/handoff``: GDS, LEF, Liberty, netlists, SPEF, SDC, Vt table
vt-report           PASS     141 s      ``runs/vt-report.rst`` and ``.csv``, committed from this build
==================  =======  =========  ==================================================

The tile is bit for bit the database of record Tile 07 (same ``8_vt.def``,
netlist, routed database and timing views), so its thread count reproduces it.
The top is not: it matches through placement, and its tree stage legalized
a few cells differently (HPWL 633,600.5 against 633,599.3 um), so its route,
ECO and sign-off figures are this build's own, close to Top 05's.

Tile: SIGNOFF PASS
------------------

``signoff run signoff/txm_tile.toml --release`` on ``8_vt``: 27 passed. Setup
+1.4 ps at SS, hold +4.7 ps at FF, IR drop 0.365% fed at the top's landings,
power 10.68 mW, die 5,772.9 um2, the figures of Tile 07.

Top: not signed off
-------------------

``signoff run signoff/txm.toml --release`` on ``7_vt``: SIGNOFF FAIL, 25
passed; equiv, rtl, grid, IR drop (1.53%), LVS and DRC pass. Failed:

=============  ===================================================================================
Check          Tool's line
=============  ===================================================================================
routing        ``nothing fails under the pending row txm:routing: remove the row`` (the route
               is clean; the row from Top 05's one marker was stale for this build)
slack          ``hold/func/FF -0.012782 ns, gen_x[6].u_tile/samp_i[89] to dac_data[665]_reg/D;
               33 of 13127 endpoints miss``; ``hold/shift/FF -0.063957 ns, enable_reg/QN to
               s_axis_tready_reg/D; 69 of 13127 endpoints miss`` (also -59.0 ps at SS and
               -61.4 ps at TT in shift); setup passes at SS (+0.8 ps)
clocks         ``slew/func/TT 96.495 ps (at most 60), u_reset.gen_tile[2].core_n_reg/CLK; 7 of
               5224 pins over``
electrical     ``slew/func/SS 812 pins over; worst hold11987/A 0.6238 ns (at most 0.32)``;
               ``capacitance/func/SS 33 pins over; worst hold12581/Y 31.58 fF (at most 23.04)``
record         ``setup_slack_ns 0.000812, recorded as -0.022438 (within 0.02)``: the figure
               moved from Top 05's, as the top differs from it after the tree stage
=============  ===================================================================================

Power 225.8 mW, die 145,961 um2, wire 780,978 um.

The project's checks of the hierarchy on the same databases:

- Flat timing (``scripts/flat_timing.tcl``): ``FLATTIMING FAIL: func slow,
  negative slack on quadrant offset to x7, setup -35.5 ps``; ``func fast, ...
  tile x to output, hold -12.5 ps at dac_data[665]_reg/D``; ``shift slow, ...
  hold -59.0 ps at s_axis_tready_reg/D``; ``shift fast, ... hold -64.0 ps``.
- Clock report (``scripts/clock_tree_report.tcl``): ``CLOCKTREE FAIL: slow,
  skew 120.1 ps, limit 100``. At SS the core spreads from 492.5 ps (X tile 6)
  to 593.8 ps (a reset copy), mean 520.5 ps; the register clock's flops lie at
  473.6 to 512.1 ps. The tiles' own registers average 504 to 521 ps, and the
  top's flops 550.6 ps.

These are the faults of Top 05 that the ECO stage of the next commit works on
(register clock tap, the ECO's delay cells over the slew limit, the reset
copies' clock slew, the quadrant loop); see runs/top-06-eco.rst.

Layout
------

.. image:: img/release-1.0-top.png
   :height: 400

The routed top of this build (``7_vt``), written by ``scripts/layout_png.sh``.
