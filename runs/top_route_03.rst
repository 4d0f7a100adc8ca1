.. ============================================================================
.. top_route_03.rst : top routed across the partitions, denser supply mesh
.. ============================================================================

=====================================================================
Run top_route_03: wires across the partitions and a denser M8/M9 mesh
=====================================================================

Run top_route_02 left the top with clock nets detoured round the
partitions, the partitions clocked about 60 ps early on routed wires, an
IR drop of 3.1% and 3.3% and one spacing marker between the command-queue
SRAMs. This run rebuilt the top from synthesis at commit 873bdcd (RTL of
commit f4f9ba9) with four changes, on 4 threads through global route and
14 threads in detailed route.

1. Cause and fixes
==================

Global route. The router's gcell grid of run top_route_02 shows every
layer up to M7 full over each partition, although the partitions block
only M1 to M6. With the routing range raised to M8 and M8 given no
capacity, the grid shows M7 free over the partitions, and no wire uses
M8. The router appears to take the top layer of its range as blocked
wherever the layer below it is obstructed. Scratch global routes of the
clock-tree database of run top_route_02, each timed on its parasitics
without repair, compare the settings:

======================================  ========  =========================
Global route                            Overflow  Latest top flop, SS
======================================  ========  =========================
M7 top, run top_route_02 settings       0         633.0 ps
M8 top at 0, same adjustments           336       694.9 ps
M8 top at 0, M2 20%, M4 and M6 5%       0         535.2 ps
======================================  ========  =========================

With M8 in the range, vertical wires cross the partitions on M7. The
remaining horizontal demand at the crossing needed more of M2, M4 and M6,
held back 20%, 5% and 5% instead of 30%, 10% and 10%. No clock net then
ran more than about 40 um over its span, where three nets of run
top_route_02 ran 160 to 210 um over.

Partition tree. The partition tree is balanced on placement parasitics
at the clock-tree stage, and again after the first global route on its
parasitics, with one delay buffer per step until the means of the top's
flops and the partitions' flops lie within 10 ps.

Slew. A last repair_design follows the setup and hold repair, which had
gathered 118 scan-enable pins on one buffer in run top_route_02.

Supply mesh. M8 and M9 are 0.4 ohm a square and at most 2 um wide in the
kit's rules. Each rail now has a 1.8 um strap every 8 um on both layers,
in place of one 1.6 um strap every 40 um, and the feed points stay on the
40 um bump grid. The same static analysis as sign-off's, run on the
routed database of run top_route_02 with its grid rebuilt, read:

==============================================  =========  =========
M8 and M9 straps                                VDD        VSS
==============================================  =========  =========
1.6 um every 40 um (run top_route_02)           3.14%      3.32%
1.8 um every 8 um                               1.74%      1.73%
==============================================  =========  =========

Floorplan. The command-queue SRAMs stand one 2.16 um grid step apart.

2. Global route
===============

The stage's global route took 1 min 46 s and left no overflow:

::

  Layer   Resource   Demand   Usage    Max H / Max V / Total Overflow
  M2        704878   128185   18.19%       0 /  0 /  0
  M3        809162   171932   21.25%       0 /  0 /  0
  M4        824876   119654   14.51%       0 /  0 /  0
  M5        758609   110699   14.59%       0 /  0 /  0
  M6        598601    70173   11.72%       0 /  0 /  0
  M7       1005493    40408    4.02%       0 /  0 /  0
  M8             0        0    0.00%       0 /  0 /  0

On its parasitics the top's flops were clocked 463.2 to 531.5 ps at SS
(68.3 ps of skew) and the partitions' flops about 462 to 471 ps, against a
top mean of 479.9 ps. One delay buffer brought the partitions' mean to
479.1 ps.

================================  ===================  ===================
Figure                            Before repair        After repair
================================  ===================  ===================
Setup WNS, SS                     -46.6 ps             -12.5 ps
Setup TNS, SS                     -1,200.9 ps          -123.1 ps
Hold WNS, FF                      -3.2 ps              +4.9 ps
Cells                                                  30,335
SLVT share                                             13.3%
================================  ===================  ===================

The setup misses after repair are the scan-enable input's paths to the
SE pins of u_miss_buffer3, which the flow's SDC leaves free so that shift
paths get hold repair. Sign-off holds scan_en constant in both modes, so
it does not time them.

3. Detailed route
=================

Detailed route took 3,118 s on 14 threads (6,778 s on 12 in run
top_route_02). Its count of violations after each pass fell 14,521,
2,319, 1,683, 55, 20, 20, 5, 5, 5, 3 and 0, and no marker is left.

.. image:: top_route_03.png
   :width: 320
   :alt: corvus_sf routed: four partitions around the cross-shaped spine

4. Final stage and own checks
=============================

The final stage filled the rows and extracted the routed database. Its
report reads the SDC before the parasitics, so its port budgets are
approximate:

=============================  ===================  ===================
Figure                         top_route_02         top_route_03
=============================  ===================  ===================
Setup WNS, SS                  -20.8 ps             -21.3 ps (1)
Hold WNS, FF                   -73.3 ps             -10.7 ps
Hold TNS, FF                                        -414.9 ps
Latest clock at a top flop     656.0 ps (SS)        503.2 ps (SS)
Partition clock pins           200.6 to 217.8 ps    222.2 to 238.2 ps
Cells (without fill)           31,709               30,335
Utilization of the channels    79.6%                79.4%
SLVT share                     15.5%                13.3%
=============================  ===================  ===================

(1) Only the scan-enable input's paths to u_miss_buffer3, which sign-off
does not time.

The hold misses are 125 endpoints from u_part2 into u_miss_buffer2's
entries. On the routed wires the partitions' pins see the clock 12 to 19
ps earlier than on the global route's parasitics (241 to 250 ps), so the
partitions' flops are again clocked a little ahead of the top's.
