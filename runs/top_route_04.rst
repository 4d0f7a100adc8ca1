.. ============================================================================
.. top_route_04.rst : top rebuilt on the repaired L2 and table reader
.. ============================================================================

=====================================================================
Run top_route_04: top on the repaired L2, stopped in detailed route
=====================================================================

Commit c3aba0a changed the top's RTL: L2 installs now stop only for an
invalidation of their own sets, a line has one read in flight, and the
table reader takes the whole table base in one stage. This run rebuilt
both levels on a new machine with an empty results folder (15 cores):
the partition at 8 threads, the top at its fixed counts (detailed route
14, the rest 4). The partition's RTL did not change. The top did not reach
a routed database: its detailed route was stopped after ten passes, since
its count of violations fell too slowly to finish, and no sign-off of the
new top was run.

1. Partition
============

The partition was built from the RTL to GDS and its three timing views,
and its whole ``signoff run`` is SIGNOFF PASS: 28 passed, setup +1.7 ps
at SS, hold +4.1 ps at FF, the same figures as run part_eco_01. That run
started at commit cbda448; commit 670a4a9, which changes only the top's
RTL, was made while it ran, so its later steps may have built the top's
RTL of either commit around the partition. Stage times: placement 124 s, clock tree 96 s,
global route 208 s, detailed route 3,004 s, ECO 2,564 s, final 74 s.

The bench, coverage and mutants were run again at both levels on the
final RTL and bench of this run (RTL of commit 937cd16, bench of commit
ceaa204), ``signoff run --only lock,design,bench,coverage,mutants``; the
same runs on the RTL of commit 670a4a9 gave the same figures:

==============================  ==================  ==================
Figure                          corvus_part         corvus_sf
==============================  ==================  ==================
Bench runs                      15 of 15            16 of 16
Coverage, lines and branches    100%, 100%          99.82%, 99.75%
Mutants (control)               29 of 30 (19/20)    29 of 30 (18/20)
Survivors                       20; 95              12; 91, 110
==============================  ==================  ==================

The survivors are those explained in the Corvus-SF surviving mutants
document. Two other control survivors of the top's draw on commit
c3aba0a (a held second skid entry's retired world, an L1 victim of miss
entry 12) are caught by the bench tasks of commit cbda448.

2. Top global route
===================

The top synthesized to 25,500 cells (about 1,200 more than before, from
the 17 line compares of the L2 and the registered table base), and after
the clock tree held 32,464 cells with setup +29.3 ps at SS and hold +3.8
ps at FF in the flow.

With the routing margins of run top_route_03 (20% of M2, 5% of M4 and M6
held back), the global route stage stopped on its overflow limit:

::

  Layer   Resource   Demand   Usage    Max H / Max V / Total Overflow
  M5        758609   138148   18.21%       0 /  1 /    1
  M6        598601    87146   14.56%       3 /  0 /  406
  Total    4701582   744338   15.83%       3 /  1 /  407

A heat map of the same global route, repeated on the clock-tree database
outside the flow, puts 337 M6 gcells over capacity: in the horizontal
arm west of the column (the arm between u_part0 and u_part2) and in the
gcells along the partitions' edges beside the south and west channels.
The arm carries the AXI4 read data to the L2, the fill data and the L2's
own logic, which the placer had spread along it: the installer's line
registers sat 50 to 65 um west of the column.

.. image:: top_route_04_grt_before.png
   :width: 320
   :alt: routing congestion heat map of the top, west arm red

Scratch global routes of that clock-tree database, with the margins held
back on M2, M4 and M6 (M3 30%, M5 and M7 15%, unless given):

========================================  ========  ==================
M2 / M4 / M6 held back                    Overflow  Router's run time
========================================  ========  ==================
20% / 5% / 5%                             385       7 min 7 s
20% / 5% / 0%                             0         over 7 min
15% / 0% / 0%                             0         2 min 26 s
10% / 0% / 0% (M3 20%, M5 and M7 10%)     0         2 min 11 s
========================================  ========  ==================

Commit 78fe7a6 set 15%, 0% and 0%. The global route stage then left no
overflow. After its repair, setup was -12.3 ps at SS, on the paths from
the L2's access registers through the line compares to the read entries'
clock-gate enables and stale bits, and hold -20.4 ps at FF on two scan
paths inside the table reader (36 ps of clock skew between neighbours).

.. image:: top_route_04_grt_after.png
   :width: 320
   :alt: routing congestion heat map of the top after global route

3. Top detailed route, stopped
==============================

With less held back, the detailed router met far more conflicts than in
run top_route_03 (14,521, 2,319, 1,683, 55 and so on to 0 in 52 min):

::

  pass    0       1      2      3      4      5      6      7      8      9
  viol.   22,674  7,883  6,981  3,975  3,040  2,442  2,236  2,032  1,863  1,667

The passes took 5 to 10 minutes each and removed about a tenth of the
violations each, so the route was stopped after 70 minutes: at that rate
it would not have finished in time for the ECO, the final stage and the
sign-off. The top therefore has no routed database, GDS, sign-off or flat
timing on the RTL of commit c3aba0a or later.

4. Placement experiments
========================

The overflow sits where the arm is filled with logic to the density of
the rest. In a scratch copy of the flow (not committed), a placement
blockage of partial density over the west arm during global placement
only, removed before legalisation, was tried with the margins of run
top_route_03 (20%, 5% and 5%), on the RTL of commit c3aba0a:

============================  ================  ==========  ==========
Figure                        Without blockage  Arm at 50%  Arm at 70%
============================  ================  ==========  ==========
Cells in the west arm         3,668             1,932       2,603
Cells in the east arm         1,850             4,176       3,806
Setup after placement, SS     +41.5 ps          +36.3 ps    +41.7 ps
Mean top flop clock, tree     473.9 ps          570.5 ps    485.9 ps
Global route overflow         407               0           217
============================  ================  ==========  ==========

At 50% the arm routed globally with no overflow at the old margins, but
the logic that moved into the east arm lies far from the clock's entry
at the southwest corner: the top's register tree came out about 100 ps
later at the clock-tree stage, and 754.8 ps on global-route parasitics,
over the 595 ps insertion limit. At 70% the tree stayed within 12 ps of
the run without blockage, and the overflow halved (214 on M6), still over
the flow's limit of 20. Neither setting is taken.

5. Open for the next run
========================

- Commit 670a4a9 (RTL) loads a lookup's read entry in its first slot and
  takes only the busy bit from the line check, which takes the compares
  off the clock-gate enables and stale bits (the -12.3 and -12.1 ps paths
  above). Not yet placed.
- The flow stays at 15%, 0% and 0% held back (commit 78fe7a6), which
  routes globally without overflow but did not converge in detailed
  route. A west-arm density between 50% and 70%, with M6 alone given
  more room, or keeping the L2's own logic at the crossing, is the next
  thing to judge at the clock tree and global route.
- Code coverage: with one read per line, the top bench no longer reached
  two branches of the partition's miss unit (two fills of one L1 set in
  consecutive cycles); commit ceaa204 adds a bench task that reaches them.
