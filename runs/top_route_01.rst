.. ============================================================================
.. top_route_01.rst : top placement, clock trees and routing on real views
.. ============================================================================

==========================================================
Run top_route_01: top on the partition's views
==========================================================

The top RTL of commit 2325cdc was synthesized again (24,267 cells, 7,998
flops) and taken through floorplan, power grid, placement, scan, clock
trees and global routing on the abstract and the SS and FF views of run
part_route_02, on 6 to 8 threads. The die is 315.198 x 286.200 um with the
real 125.28 um partition.

1. Placement and scan
=====================

Placement met timing with ideal clocks (setup +41.7 ps, hold +11.8 ps at
SS) with 26,146 cells. The first scan stage stitched the clk flops to
scan_in[9], whose constraints belong to ring_clk, and read -2,948.9 ps on
the chain's output. The top now stitches each clock to its own ports:
chain 8 holds the 7,790 flops of clk and chain 9 the 208 of ring_clk.

2. Clock trees
==============

The tree builder's register tree reached the top's clk flops from 427 to
576 ps at SS once the partitions were balanced to it, 149 ps of skew. The
stages were therefore reordered: the top's branches are levelled first,
for clk alone, and the two trees are then balanced on their mean arrival.
A second tree-builder run for the four partition pins stopped with
CTS-0065, so the partitions hang on a hand-placed trunk of five buffers
from the southwest corner to a split beside the crossing.

The arrivals after balancing are given below, at SS, from the stage's
report.

==========================  ==========================================
Sinks                       Arrival
==========================  ==========================================
top clk flops (7,790)       456.1 to 524.8 ps, mean 474.7, skew 68.7
ring_clk flops (208)        107.6 to 117.4 ps
partition clock pins        272.8 to 274.6 ps
partition flops (estimate)  477.8 to 479.6 ps mean (pin plus view)
==========================  ==========================================

Hold repair on the stitched-by-location chains inserted 7,591 buffers and
stopped at its limit (RSZ-0060), with about 2,000 endpoints failing by up
to 88 ps: nearly every chain hop crossed clock branches. The chains are now
stitched again after the tree, through the flops of one leaf net after
another (888 leaves for chain 8), and the kit's HB delay cells are allowed
for hold. The repair then took 1,051 cells, and the stage ended with setup
+40.4 ps at SS and hold +4.0 ps at FF, 30,865 cells, SLVT 14.9%.

3. Global route
===============

The first global routes kept about 1,000 overflowing gcells through every
rerouting pass. 864 of them came from four nets: the port buffers of scan
outputs 4 to 7 had been placed on the straight line from the west edge to
the southern partitions' spine pins, across u_part2, where no layer runs
east and west. Those buffers now move to the southwest corner. The rest
lay at the corner of the horizontal arm and the spine channel beside
u_part2, and the router also restarted its passes each time it lifted the
double spacing of one crowded clock net; the rule is now lifted from every
clock net first, and the layer adjustments are 0.40 on M2, 0.30 on M3 and
0.15 above.

With the buffers moved and the rule lifted, 30 passes left 179 overflowing
gcells (160 of them on M4), 10 of the 25 hot gcells at x 130 to 140 um,
y 140 to 150 um, where the arm meets the spine channel beside u_part2. The
overflow report is given below.

::

  Layer   Resource   Demand   Usage    Max H / Max V / Total Overflow
  M2        519811   106875   20.56%       1 /  0 /   5
  M4        748230   149608   19.99%       2 /  0 / 160
  M6        527690    76221   14.44%       1 /  0 /  14
  Total    3895949   704312   18.08%       4 /  0 / 179

The timing on the global route's parasitics was then far off the tree's:
setup -2,622.7 ps at SS and hold -1,272.9 ps, on paths from the partitions
into the miss buffers and within the L2. The capture clock of
u_miss_buffer2's entries arrived at 895 ps after 30 passes with the tree's
layers (M4 to M7), against 493 ps in a scratch global route of two passes
on the same database, and later still with M3 allowed. The stage was
stopped before repair.

A scratch global route of 30 passes with the committed settings found the
cause. The register tree's root net, from the repeater that the tree
builder put on the wire from the southwest corner (wire7444) to the root
buffer clkbuf_0_clk near the crossing, was detoured by the rerouting
passes: 92.7 fF of load and 511 ps of wire delay, with a slew of 1,537 ps
at the root buffer. Every top flop was late by that much. The same net in
the two-pass route delayed the clock by 64 ps.

::

  wire7444/Y (BUFx12f_ASAP7_75t_SL)     cap 92.7   slew 29.7   delay  33.3   144.5
  clkbuf_0_clk/A                                   slew 1537.0 delay 511.1   655.7

A further attempt moved the root wire's two repeaters onto the trunk's
path (south channel, then the spine channel). It left 200 overflowing
gcells, and the timing on its parasitics was no better: setup -1,591.5 ps
at SS within the L2 and hold -664.9 ps at FF on the completion and command
ports, whose budgets count from a mean arrival that had moved late. Other
clock nets through the corner were stretched instead, so the change was
not kept.

4. Open
=======

The top has no detailed route, final database, GDS or whole sign-off run.
The clock nets need routes that the rerouting passes cannot stretch,
either routed first and held or kept out of the crowded corner, and the
congestion at the corner of the horizontal arm and the spine channel must
come down: the AXI4 read data and the west-edge traffic share that corner
with the spine. The top's register tree is 456 to 525 ps deep at SS, and its skew
of 68.7 ps is over the top's share of 60 ps. The SRAM clock pins of the
top are clocked 50 to 110 ps before its flops.
