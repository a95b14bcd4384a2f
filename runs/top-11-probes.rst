Top 11: two probes on release 1.3's databases
=============================================

Two causes that the record of release 1.3 left open were read on that
release's own build folder (commit a4ddfb1, built by ``RELEASE=1.3 make
signoff``) after the release, with the probe scripts under ``runs/probes``
(probes, not checks: they judge nothing and no target rests on them). No
database of the release was changed, and the flow is unchanged.

The Y quadrant loop after the detailed route
--------------------------------------------

``runs/probes/loop_path.tcl`` reports the worst path into Y tile 7's
quadrant offset inputs as ``scripts/loop_report.tcl`` reads the stage (SS,
func mode, through the tile's views): after the tree (``4_cts``, estimated
wires, propagated clocks) +162.3 ps, after the detailed route
(``6_final``, extraction) +82.3 ps. It is the same path at both stages, from
Y tile 0's ``qsum_out[0]`` through ``wire6688``, four XOR and a NOR stage
and the repeaters ``wire3704`` and ``wire3703`` into ``qoff_in[1]`` of Y
tile 7. Where the 80.0 ps went (ps):

===============================================  ============  ============  ============
Part of the path                                 ``4_cts``     ``6_final``   change
===============================================  ============  ============  ============
Launch clock at Y tile 0's pin                   326.6         306.5         -20.1
Tile 0's clock to ``qsum_out[0]``                328.6         325.7         -2.9
Wire ``qsum_y[0]`` (slew at its load)            43.5 (132)    87.3 (264)    +43.8
``wire6688`` (behind that slew)                  51.8          64.4          +12.6
XOR and NOR stages to ``wire3704``'s output      416.4         401.7         -14.7
Wire ``net3703``                                 21.4          28.1          +6.7
``wire3703``                                     50.1          50.8          +0.7
Wire ``net3702`` (slew at the tile's pin)        22.4 (72)     37.4 (116)    +15.0
Arrival                                          1260.9        1301.8        +40.9
Capture clock at Y tile 7's pin                  1316.3        1285.4        -30.9
Pessimism removed                                21.2          19.9          -1.3
Setup arc of the view (at the pin's slew)        115.6         108.7         -6.9
Required                                         1423.2        1384.0        -39.2
Slack                                            +162.3        +82.3         -80.0
===============================================  ============  ============  ============

``runs/probes/net_layers.py`` on ``6_final`` gives the three long nets'
layers: ``qsum_y[0]`` M3 129.2 um (M4 0.8), ``net3703`` M3 89.7 um (M2 1.3),
``net3702`` M3 94.3 um (M2 0.4, M4 0.8). The X loop's ``qsum_x[0]`` runs
129.5 um on M7. In release 1.2's ``6_final``, ``qsum_y[0]`` ran 140.7 um on
M5 and ``qsum_x[0]`` 139.7 um on M7.

The route stage's log reads the loop into Y tile 7 at +163.5 ps on the
global route, above the 150 ps under which a long net's path sends it to M4
to M7 (``flow/top/route.tcl``); the X loop read +72.5 ps and its nets went
up. So the Y loop's three nets kept the router's layers, M3 here, where the
extraction reads them 65.5 ps slower than the estimate (78.1 ps with the
buffer behind the first); Y tile 7's capture clock comes 10.8 ps earlier
against the launch, and the view's setup arc at the slower pin slew takes
6.9 ps more, while the short wires between read 14.7 ps faster. The threshold is meant to let a path above it
lose what the estimate misses on M3 and still meet (build N1's X loop lost
124 ps on two such nets); this one lost 80 ps on three and reads +79.5 ps
flat. Design review row 54.

The ECO's incremental detailed route
------------------------------------

Release 1.3's ECO round 1 routed 1,485 nets, and its detailed route took
the whole top's guides (308,474), assigned tracks to 238,644 wires, and
swept the whole die in its first two iterations (24 min 7 s, 2,766 markers;
21 min 16 s, 231), then 2 min 6 s and 2 min 4 s: 50 min 22 s in all (its
log). ``runs/probes/route_guides.tcl`` asks whether the guides are the
cause. On the release's ``7_vt`` database, 31,510 of its 31,566 nets carry
global-route guides. On ``6_eco_1``, 20 signal nets (every 1,500th) lose
their wires and the other 31,490 nets their guides:

- First attempt: the router took 170 guides and stopped in its first
  iteration on DRT-1231 at ``training_y[245]_reg/D``, a pin of
  ``net3914``, which had not been touched (the committed script, run again
  for this record, stops the same way).
- Second attempt, with that net's wire taken as well (21 nets), run with an
  earlier form of the same script that differed in its report lines only:
  the first two iterations still swept the whole die (16 min 21 s, 152
  markers; 17 min 59 s, 92), the third took 1 min 11 s and left 90, the
  guided tiles' pass left 90, and the stubborn tiles' pass was stopped by
  hand after 9 min 30 s with 90 markers, about 45 minutes in, against the
  50 minutes of the whole route.

So the guides are not what makes the route long: the router's first two
iterations work through every tile of the die, however few nets have
guides (16 to 18 minutes each with 170 guides, 21 to 24 with all of them),
and a net without guides cannot be routed again where a new wire meets it,
so its markers stay. A shorter ECO route would need the router to see only
the region of the change; that was not tried. Design review row 53.
