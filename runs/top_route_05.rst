.. ============================================================================
.. top_route_05.rst : top laid out on the repaired L2 and table reader
.. ============================================================================

===========================================================================
Run top_route_05: west arm held to 70%, register tree feed, M8 opened
===========================================================================

Run top_route_04 left the top of the RTL of commit 937cd16 without a
routed database: with 15% of M2 and none of M4 and M6 held back the
global route left no overflow, but the detailed route stood at 1,667
violations after ten passes. This run found why the first remedies tried
there made the clock late, changed the flow three ways (commit 25e60cf),
and built the top from synthesis to the final stage on the unchanged
partition of run top_route_04. The top's fixed thread counts stand
(detailed route 14, ECO and final 7, the rest 4). The RTL is that of
commit 937cd16.

1. Experiments, each to the global route
========================================

Scratch copies of the flow, each in a build folder of its own, ran from
synthesis to the global route stage. The figures are the stage's own
reports: the top's flops clocked at SS on placement parasitics after the
tree (balanced), on global-route parasitics before any repair, and the
setup slack before repair. Every run but the first without a blockage
holds the west arm to the given share of its area through global
placement.

===  ==========  ================  =====  ===========  ===========  =========
Run  West arm    M2/M4/M6/M8 held  Feed   Tree, SS     Routed, SS   Overflow,
                 back                     (ps)         (ps)         setup
===  ==========  ================  =====  ===========  ===========  =========
a    70%         20/5/0/100%       wires  467 to 522   -            160
b    70%         15/0/0/100%       wires  467 to 522   580 to 861   0, -256
c    60%         20/5/0/100%       wires  552 to 639   647 to 1039  0, -1289
b2   70%         15/0/0/100%       trunk  498 to 553   499 to 758   0, -205
x2   open        15/0/0/100%       trunk  505 to 612   -            138
b3   70%         15/0/0/50%        trunk  560 to 615   517 to 631   0, -45
b4   70%         15/0/0/75%        trunk  560 to 615   557 to 803   0, -174
===  ==========  ================  =====  ===========  ===========  =========

"Held back" at 100% leaves M8 to the power straps alone, as in run
top_route_04. Runs b3 and b4 also let signals and clocks route up to M8,
which moves the placement a little (its router model changes), so their
trees differ from b2's.

Causes read from the runs:

- Run b: the tree builder fed the register tree's root, which stands
  near the crossing, from the port at the southwest corner by two wire
  buffers on the straight line between them, across u_part2. Routed round
  the partition, the stretch from (9.8, 62.4) to (96.3, 138.2) um had 148
  ps of wire delay and a 442 ps slew at its end on global-route
  parasitics, which moved every flop of the top about 110 ps later than
  the tree was built for. The same two wire buffers stood in run
  top_route_04, whose arm then held more of the top's flops.
- Run b2 replaced that feed by a trunk along the partition trunk's path
  (south channel, then the vertical arm's west channel). Its earliest flop
  then stayed where the tree put it (498.5 ps), but leaves in the west
  edge channel beside u_part0 still hung on tree nets from the column:
  clknet_6_0__leaf_clk_regs from (139, 178) to leaf buffers at x of 6 to 9
  um and y of 163 to 177 um had 172 ps on that one net. With M1 to M6
  obstructed by the partition and M8 held for power, no horizontal layer
  crosses u_part0, and those nets ran round it through the west arm.
- Run b3 opened half of M8's free tracks to the global router and let
  signals and clocks route up to M8. The same nets cross the partitions
  there, the spread at global route fell from 259 to 114 ps, and the
  setup slack before repair from -205 to -45 ps. With a quarter open
  (run b4), the clock nets again went round.
- With the arm at 60% (run c) the tree came out about 90 ps later at SS
  than at 70% (mean 574.3 against 482.2 ps), as the arm at 50% did in run
  top_route_04; its cells moved out of the arm were not counted.

2. Flow changes, commit 25e60cf
===============================

- place.tcl: a partial placement blockage over the west arm, at 70% of
  its area, through global placement only (design_west_arm_density).
- cts.tcl: the register tree's feed from the port is a trunk of its own
  along the partition trunk's path, with a buffer at most 60 um apart; its
  last buffer drives the cells that the tree builder's wire buffers fed.
- setup.tcl: signal and clock layers up to M8; M8's global-route
  adjustment 0.50 instead of 1.00.

The global router's layer table of the stage:

::

  Layer   Resource   Demand   Usage    Max H / Max V / Total Overflow
  M2        759350   140167   18.46%       0 /  0 /  0
  M3        809162   178348   22.04%       0 /  0 /  0
  M4        902950   123889   13.72%       0 /  0 /  0
  M5        758609   110039   14.51%       0 /  0 /  0
  M6        681709    90234   13.24%       0 /  0 /  0
  M7       1005493    43982    4.37%       0 /  0 /  0
  M8        477671    13297    2.78%       0 /  0 /  0
  Total    5394944   699956   12.97%       0 /  0 /  0

.. image:: top_route_05_grt.png
   :width: 320
   :alt: routing congestion heat map of the top after global route

After the stage's repair on global-route parasitics: setup -1.9 ps at
SS, hold -78.0 ps at FF on one scan path (the scan input of
u_config_receiver.request_sync_reg, whose clock is 112 ps later than its
source's), 32,246 cells, SLVT 14.0%.

3. Detailed route, not finished
===============================

The detailed route stage started at 08:50 on 14 threads from this
global-route database. Its count of violations after each pass:

::

  19,686  4,873  3,949  1,249  860  712  551  476  460  408  258  106
  48  46  46  46  24  24  12  12  12  7  7  7  7  7  7  7

Seven violations (M2 and M4: three metal spacing, four shorts) stood from
the 22nd pass through the 28th, at 2 to 4 minutes a pass; the route was
still running at 11:40, 2 hours 50 minutes in. Run top_route_04 had 1,667
violations after ten passes; this one had 408. A scratch copy of the same
route on 10 threads, from a global-route database whose DEF and reports
equal the stage's, gave the same first four counts before it was
stopped.

So the top still has no routed database, ECO, final stage, GDS, sign-off,
flat timing, IR or scan-shift result on the RTL of commit 937cd16.

4. Open for the next run
========================

- Finish the detailed route. The last seven violations did not move for
  seven passes; if they stay, the ECO stage's reroute of their nets, or a
  route of the few nets involved after wire removal, is the next step.
- Clock insertion is marginal: on global-route parasitics the top's
  flops were clocked 516.8 to 630.5 ps at SS and the partitions' flops
  about 584 ps (the flow's figures count the port's driving cell, which
  the flat check leaves out). The latest branch at the clock-tree stage
  was config_enable_reg in the west edge channel (615.2 ps), to which all
  branches were levelled. The feed trunk's seven stages to the crossing,
  at a buffer every 60 um, take about 180 ps; fewer, longer stretches on
  M7 and M8 are the next thing to judge.
- Hold: one scan path (-78.0 ps at FF) after the global-route repair,
  left to the ECO stage.
- The flow's layer RC comes from the kit's file, which stops at M7, so
  M8 wires are estimated with no resistance until sign-off extracts them.
- runs/signoff.csv still holds the top row of the earlier RTL.
