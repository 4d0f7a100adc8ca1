.. ============================================================================
.. top_route_08.rst : the west arm's wiring, five placement and route trials
.. ============================================================================

=====================================================================
Runs top_route_08 to top_route_12: the west arm's wiring
=====================================================================

Five trials on the RTL of commit 9205fe6, each on the partition views of
run make_signoff_04, looked for a way to bring the wiring along the west
arm of the horizontal channel within what the detailed router can lay.
None did. Run top_route_08's change went into the flow (commit e9db4a9)
and out again (commit cd9315c) once run make_signoff_05 had routed with
it; the other four never went in.

1. What the arm carries
=======================

The arm is 11.88 um high and 132 um long, between u_part0 and u_part2,
which block M1 to M6, so every wire along it runs on M2, M4 or M6. On the
global route of run make_signoff_04, the nets that cross a vertical line
through the arm were counted by layer from their guides (M2, M4, M6):

=========  ====  ====  ====  ====  ====  ====  ====  ====  ====
x (um)     15    35    55    75    85    95    115   135   145
=========  ====  ====  ====  ====  ====  ====  ====  ====  ====
M2         144   152   199   216   230   225   202   121   161
M4         89    149   199   219   216   219   210   155   108
M6         58    92    136   141   139   130   133   94    77
=========  ====  ====  ====  ====  ====  ====  ====  ====  ====

M4 has 247 tracks across the arm and M6 about 160 clear of the power
straps. The route stage's detailed route left 1,618 violations in the
arm, where these counts peak. Of the 576 nets that cross x = 85 um, 109
leave the table reader's read entries (entry_line registers), 78 the AXI4
read data registers at the west edge, 36 the reserve registers at the
crossing, and 295 other gates. The 544 entry registers lie along 100 um
of the arm (x 38 to 136 um), though their data comes from the crossing
and goes back to it; the vertical arm's channels beside the crossing
hold cells over 47% to 49% of their area, the placer's limit being 60%.

2. The trials
=============

Each trial ran the top from the stage that it changed at 4 threads, and
was judged at global route against run make_signoff_04 (global route 0
overflow, setup +1.8 ps at SS, hold +5.0 ps at FF, a routing demand of
703,732).

top_route_08: one site clear on each side of every cell
  Through global placement and each legalization (commit e9db4a9). The
  arm's densest 50 um (x 60 to 110 um) held 6.1 pins per um2 after
  placement instead of 7.4. Global route: 0 overflow, setup +9.7 ps,
  hold +3.8 ps, 33,131 cells, demand 762,381. The cells moved further
  into the west part of the arm and the west edge channel, and the
  crossings peaked higher there (x = 45 um: 258 on M2, 238 on M4, 158 on
  M6). Its detailed route was stopped in its first iteration, to give
  its threads to the next trial. The change went into the flow on
  these figures and ran in make_signoff_05, whose global route matched
  this one to the figure. There the route stage ended with 4,654
  violations, 4,648 of them in the arm, most at x 20 to 60 um, against
  1,636 without the padding, so it came out again.

top_route_09: read entries held in two ordered banks, with the padding
  The 656 entry cells (34 line, 4 tag and 2 partition bits and a clock
  gate for each of 16 entries) were held through global placement in
  two banks beside the crossing, entries 0 to 7 west and 8 to 15 east,
  one entry to a 6.5 um slice, each bit on its own row. Placement setup
  +39.9 ps, clock tree +25.5 ps, but the global route's demand rose to
  921,542 (+31%); the trial was stopped in the global route's repair.

top_route_10: the same banks without the padding
  Placement setup +41.9 ps, clock tree +0.2 ps. Global route: demand
  877,564, 191 overflows (190 on M6), and the incremental route of the
  partition tree's balancing stopped with GRT-0116 (congestion). The
  placer filled the room that the banks left in the west arm with the
  second-level cache's logic: 203 of its cells at x 20 to 60 um, where
  run make_signoff_04's placement had at most one.

top_route_11: the west arm open to cells at 50% instead of 70%, with the padding
  Placement setup -118.7 ps (TNS -3,519 ps), against +16.6 ps at 70%;
  stopped after placement.

top_route_12: the global router's capacity in the arm cut
  On the clock-tree database of run make_signoff_04, the arm's capacity
  was cut by 25% on M2 and M4 and 35% on M6
  (set_global_routing_region_adjustment), so that the global route would
  take the excess elsewhere ahead of the timing repair. After its 30
  extra passes (22.5 minutes) it left 424 overflows (368 on M6) at a
  demand of 951,113, over the stage's limit of 200, and the stage
  stopped (FLW-0083). The router also warned of an underflow in one
  gcell's capacity (GRT-0113, "cap, reducedCap: 0, 65531"), and its
  derated M6 resources came out 6.7% above the layer's own.

3. What this leaves
===================

The crossing holds more logic than fits beside it, and whatever the
placer moves out into the west arm talks back to the crossing along the
arm. Spreading the cells (top_route_08), ordering the entries
(top_route_09 and 10) and holding more cells out of the arm
(top_route_11) each moved the load or cost setup; a smaller arm capacity
in the global route (top_route_12) found no room elsewhere. The ECO
stage's incremental global route does move the excess out, into the west
and north edge channels, but with no regard to timing (run top_eco_01).
No trial changed the floorplan, which the specification fixes
(Corvus-SF specification, floorplan).
