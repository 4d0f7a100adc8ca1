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
commit f4f9ba9) with the changes below, on 4 threads through global route
and 14 threads in detailed route, and then mended hold and slew in an ECO
stage on the routed database (section 6).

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

5. Whole sign-off of the routed top
===================================

``signoff run signoff/corvus_sf.toml --record`` (10 cores) ran whole on
the final database and GDS at commit 873bdcd, with the partition's run of
part_eco_01 in place. These lines are from its log:

::

  FAIL  slack        34 of 37 items passed, 466 s
    fail pending/setup/func/SS: nothing fails under the pending row
         corvus_sf:slack:setup/func/SS: remove the row
    fail hold/func/FF: -0.010705 ns (at least 0), u_part2/miss_line[8] to
         u_miss_buffer2.g_entry[5].line_entry_reg[8]/D; 125 of 18624
         endpoints miss, by 0.4149 ns in all
  OPEN  electrical   11 of 13 items passed, 462 s
    fail slew/func/SS: 7 pins over; worst input878/Y 0.3836 ns (at most
         0.32), place6707/Y 0.3385 ns (at most 0.32)
  FAIL  ir           2 of 3 items passed, 1339 s
    fail pending/drop/*: nothing fails under the pending row
  FAIL  routing      6 of 7 items passed, 1433 s
    fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row
  FAIL  clocks       16 of 17 items passed, 1459 s
    fail pending/port_skew/*/*/clk: nothing fails under the pending row
  PASS  drc          3 of 3 items passed, 3732 s
    note: the deck ran on 186 of the die's 928 windows; --seed draws others
  SIGNOFF FAIL corvus_sf (not signed off): 24 passed; failed: routing, ir,
  slack, clocks, record; open: electrical

Setup (+36.0 ps at SS), port skew, IR drop (1.74% on VDD and 1.72% on
VSS), routing and DRC now pass, and those items failed only on their
stale rows in signoff/pending. The real misses were hold, on the
partitions' paths into u_miss_buffer2, and slew at seven pins: scan_in[7]'s
port buffer (a BUFx2 driving about 140 um to the partition), two more
BUFx2 and BUFx3 drivers and one scan hop from u_command_queue.

The own checks on this database: the targets of the top pass (SLVT
13.3%, channels at most 12.000 um, IR drop summed over the levels 2.062%
on VDD and 2.070% on VSS), and the scan shift simulation passes (10
chains, 29,594 flops). Flat timing failed:

::

  corner mode   setup_wns  failing  hold_wns  failing clk_insert clk_skew verdict
  SS     func        33.8        0      -8.0       19      503.2    114.0 FAIL
  SS     shift      780.4        0      -8.0       19      503.2    114.0 FAIL
  FF     func       123.2        0     -25.4      789      354.1     87.6 FAIL
  FF     shift      971.0        0     -25.4      789      354.1     87.6 FAIL

Flat, the paths from u_part2 into u_miss_buffer2 miss hold by 25.4 ps at
FF, where the top's run, which times the partitions by their Liberty
views, reads 10.7 ps. The views are about 15 ps optimistic on these
paths, so the top's hold margin on the views does not cover flat timing.

6. ECO
======

The ECO stage (flow/corvus_sf/eco.tcl) works on the routed database with
the parasitics of its own extraction, and reads the SDC after them. It ran
on 10 threads from a scratch copy of the committed script, and its
database was then taken into the build with the stage's input stamp.

1. The partitions' flops were clocked 452.3 ps at SS on average, against
   466.6 ps at the top's flops. One delay buffer ahead of the partition
   root brought them to 466.0 ps.
2. 101 endpoints under 4 ps of hold at FF got a delay cell or an SLVT
   buffer in front of their D pins.
3. Three drivers over the slew limit took the next drive strength, and
   the scan hop got an SLVT repeater halfway along.
4. The new cells were placed with every other cell locked, their nets
   routed again (350, 14, 15, 5, 2 and 0 violations after each pass, 33
   minutes of detailed route), and the database extracted.
5. Three cells on paths short of 4 ps of setup took the SLVT flavour.

=============================  ===================  ===================
Figure, ECO stage              Routed               After the ECO
=============================  ===================  ===================
Setup WNS, SS                  -9.2 ps (1)          +35.9 ps
Hold WNS, FF                   -10.7 ps             +1.9 ps
Slew misses                    7 pins               0
Cells (without fill)           30,335               30,438
SLVT share                     13.3%                13.3%
=============================  ===================  ===================

(1) Only the scan-enable input's paths, which sign-off does not time.

7. Whole sign-off after the ECO
===============================

The final stage then ran from the ECO's database (setup +35.9 ps at SS,
hold +1.9 ps at FF in its own report), and ``signoff run
signoff/corvus_sf.toml --record`` (12 cores) ran whole at commit 3f1bcf5,
with signoff/pending cleared of the rows that the first run had settled:

::

  PASS  electrical   13 of 13 items passed, 382 s
  PASS  slack        36 of 36 items passed, 385 s
  PASS  routing      6 of 6 items passed, 993 s
  PASS  lvs          7 of 7 items passed, 1172 s
  PASS  ir           2 of 2 items passed, 1224 s
  PASS  clocks       16 of 16 items passed, 1278 s
  PASS  mutants      2 of 2 items passed, 1993 s
  PASS  drc          3 of 3 items passed, 2626 s
  SIGNOFF PASS corvus_sf: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

Its figures, from runs/signoff.csv and its report:

=============================  ===========================================
Figure                         Value
=============================  ===========================================
Setup slack                    +35.9 ps (func, SS)
Hold slack                     +1.9 ps (func and shift, FF)
Clock latency, skew            436.8 ps, 73.0 ps (SS)
Port skew                      18.5 ps
IR drop                        1.74% (12.2 mV)
Power                          166.5 mW, 150.9 mW of it in the macros
Placed cells                   30,438, 79.4% of the channels
Coverage                       99.82% of lines, 99.75% of branches
Mutants                        29 of 30, control 18 of 20
DRC                            0 markers in 186 of 928 windows
=============================  ===========================================

The DRC deck ran on the windows that sign-off drew, not on the whole die.

The own checks on the ECO's database: the scan shift simulation passes
(10 chains, 29,594 flops), the targets pass as before, and flat timing
fails hold at FF:

::

  corner mode   setup_wns  failing  hold_wns  failing clk_insert clk_skew verdict
  SS     func        35.9        0      12.6        0      503.5    100.0 PASS
  SS     shift      780.4        0      12.6        0      503.5    100.0 PASS
  FF     func       123.2        0     -12.4      384      354.3     78.3 FAIL
  FF     shift      971.0        0     -12.4      384      354.3     78.3 FAIL

The failing endpoints are the paths from u_part2 into u_miss_buffer2 and
from the axi_rdata inputs. The skew at SS meets its limit of 100 ps with
nothing to spare.

8. Open
=======

- Flat hold at FF (-12.4 ps, 384 endpoints). The partition's FF view is
  about 15 ps optimistic on its outputs into u_miss_buffer2, so an ECO
  that reads the views needs that much more hold margin on those paths.
  Listed in signoff/pending.
- The stages through the clock tree ran with setup.tcl and clock.tcl
  before their last edits, which touched only global-route settings and
  the global-route branch of the partition-tree balance; their input
  stamps were rewritten by hand. The ECO ran from a scratch copy of the
  committed script on 10 threads and its database was taken into the
  build under the stage's stamp. A clean ``make signoff`` has not been
  run.
- The clock-tree stage still balances the partition tree on placement
  parasitics, which the global-route and ECO steps then correct by one
  delay buffer each.
