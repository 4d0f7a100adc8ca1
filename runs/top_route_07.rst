.. ============================================================================
.. top_route_07.rst : partition signed off, top routed again
.. ============================================================================

=====================================================================
Run top_route_07: partition signed off, top routed from guides
=====================================================================

This run continued run top_route_06 on the same RTL (commit 9205fe6) and
machine (15 cores, 48 GB). The partition was taken up again from its
routed database with a new ECO and a new step in its final stage. The top
was laid out twice from synthesis. The first pass held M8 back for
signals, was placed and routed on the partition's early views, and ran
its ECO and final stages on the final views. The second pass kept the
top on M1 to M7, as the specification's floorplan says, and read the
final views throughout. The partition ran at 8 threads, the top's
detailed route and ECO at 8, its other stages at 4.

.. image:: top_route_07_part.png
   :width: 320
   :alt: corvus_part after the final stage: logic over the SRAMs on the south edge

1. Partition
============

Cause
-----

In run top_route_06 the partition's sign-off failed on three counts.
clear_reg, moved beside the AND gate that drives its D pin, kept its old
clock leaf 75 um away: 75 ps of clock slew at TT (limit 60) and -13.6 ps
of hold at FF. Six pin registers of inputs missed setup at SS by 0.5 to
3.8 ps, because the RVT clock buffers that the ECO put in front of them
each took more hold than it had, and were all taken out again. A timing
session on that run's ECO database and parasitics reproduced sign-off's
figures within 0.2 ps and measured the fixes below before they were
written.

Fix
---

- A moved register takes the clock leaf net of its nearest register on
  the same branch (commit 4f24e62). clear_reg took configured_reg's leaf,
  1.4 um away.
- Late clocks use an SLVT BUFx2 (9 to 12 ps at SS), held to 4 ps of hold.
  Eleven went in, in front of 14 pin registers short of setup.
- After the ECO's route, endpoints under 3 ps of hold take RVT cells on
  their data path where setup allows. None was needed; one SRAM address
  pin stayed at +2.0 ps.
- In the final stage, an endpoint under 2 ps of setup gets its clock leaf
  buffer's LVT, then RVT flavour, as long as the worst hold does not fall
  under 3 ps or its value before (commit 9d5cbff). The ECO had left
  enabled_reg at -3.9 ps, pointer_reg[14] at -1.7 ps and configured_reg
  at -0.5 ps. Eight leaf buffers were swapped, one to RVT and seven to
  LVT. No wire changed.

Result
------

The ECO stage took 2,632 s: 294 hold buffers, 11 clock buffers, 181
threshold swaps, 3 moves, detailed route to 0 violations. The final
stage took 129 s.

===========================  ==============  ==============
Figure                       top_route_06    top_route_07
===========================  ==============  ==============
Setup at SS, sign-off        -3.6 ps         +2.2 ps
Hold at FF, sign-off         -13.6 ps        +2.0 ps
Hold at SS, sign-off         -6.9 ps         +4.0 ps
Clock slew at TT, worst      75.0 ps         28.2 ps
Port skew at SS              21.0 ps         25.2 ps (limit 58.8)
Mutants, all / control       28/30, 17/20    30/30, 19/20
Cells, placed                33,904          33,915
Verdict                      FAIL            PASS
===========================  ==============  ==============

The whole sign-off run (``signoff run --record``, 6 cores) reads::

  SIGNOFF PASS corvus_part: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

The record check is not applicable on a run that writes the record; the
figures in runs/signoff.csv are now this run's. The bench of commit
cd81a43 passed 15 of 15 runs, coverage read 99.45% of lines and 99.29%
of branches (lines 91 and 92 of corvus_part_hazard.sv not run), IR drop
0.36% on VDD and 0.33% on VSS, power 32.5 mW. DRC, LVS, equivalence and
gate-level simulation passed. The mutant draw caught the four survivors
of run top_route_06 with the bench cases added for them (Corvus-SF
surviving mutants, section 3); survivor 95 remains and 20 was set aside.

The project's own checks on this partition passed: make
check-targets-part (10.8% SLVT, 52.3% utilization), make
check-scan-shift-part (2 chains, 5,399 flops) and the four-state reset
test.

2. Top
======

Global route, first pass
------------------------

.. image:: top_route_07_grt.png
   :width: 320
   :alt: routing congestion heat map of the top after global route

In run top_route_06, 6 of the detailed route's 7 violations lay beside
the M8 supply straps. The straps are 1.8 um wide with 2.2 um between
them, and the kit's wide-metal rule keeps a wire 1.0 um from such a strap
over a parallel run of 1.8 um. Each gap therefore holds two signal
tracks, about 7% of what the global router counts as free. The layer
adjustment on M8 went from 0.50 to 0.93 (commit 8cc8608). Trial global
routes from the same tree at 0.85 and 0.93 gave the same result.

==========================  ==============  ==============
Global route                M8 at 0.50      M8 at 0.93
==========================  ==============  ==============
Overflow                    0               0
Signal nets on M8 guides    57              26
M8 guide boxes              529             33
Setup at SS, flow           +0.9 ps         +1.6 ps
Hold at FF, flow            -3.3 ps         +5.0 ps
Top flops' clock at SS      530.8 ps mean   526.4 ps mean
==========================  ==============  ==============

Detailed route, first pass
--------------------------

The route stage took 2,043 s at 8 threads and ended with 0 violations.

ECO and final, first pass
-------------------------

The ECO stage ran on the final views (commit 8cc8608, 8 threads). Its
detailed route over the routed wires stopped on DRT-1231 in its first
iteration at u_slice_pointers1.low_full_q_reg[0]/SE, a pin that no new
cell was near. The stage destroyed that net's wires and called the router
again in the same session, which read 2,432 violations after its first
iteration and then 841 after each of the next five. The first call had
reached 841 at 60% of its first iteration before it stopped.

The stage now destroys every signal and clock wire and routes again from
the guides (commit 84ee5c0). That route took about 30 minutes at 8
threads and ended with 0 violations: 16,350, 2,495, and 0 after its
sixth iteration. The final stage had crashed in the timer in its hold
swaps, reading a path object after a swap; it now collects the paths'
pins first. The final stage then read setup +19.2 ps at SS and hold +3.6
ps at FF in the flow, 33,096 cells, 80.1% of the channels.

.. image:: top_route_07_top.png
   :width: 320
   :alt: corvus_sf after the first pass's final stage: wires in the cross-shaped channels around four partitions

Sign-off of the first pass
--------------------------

The whole sign-off run of the top (10 cores, 26 minutes) reads::

  SIGNOFF FAIL corvus_sf (not signed off): 23 passed; failed: macros,
  routing, drc, lvs, clocks, electrical

- routing: 50 nets above M7, on M8. The Corvus-SF specification
  (floorplan) keeps the top on M1 to M7, with M8 and M9 for power, and
  the limit file holds the top layer at M7. The flow had let signals and
  clocks use M8 since run top_route_05.
- macros and lvs: the top's database keeps the partition abstract that
  its floorplan read, the early one, whose obstructions start 2.137 um
  above the south edge where the final one's start at 0.133 um. The LEF
  compare found 12 differences, and the layout trace 3 shorts between
  top nets, which the top's wires made through the partition's own
  wiring in that band.
- drc: 34 markers in 5 rules (M5 and M6 spacing and bends, one V5
  spacing) on 198 of the 990 windows that the deck drew, 33 of them at
  y = 141.7 to 142.0 um. u_part2 and u_part3 are placed mirrored (FS and
  FN) at y = 11.88 um, so their own south edge lies at y = 143.64 um and
  the band that the early abstract left open at y = 141.5 to 143.5 um.
- electrical: 19 pins over the 320 ps slew limit at SS, up to 376 ps
  (_23988_/A1 behind place6305, a BUFx3 on a long channel wire). The
  ECO's slew step had chosen its drivers on the wires before its own
  route.
- clocks: 61.6 ps of clock slew at TT at
  u_miss_buffer2.read_select_q_reg[2]/CLK, against 60.
- Passed: slack (setup +19.2 ps at SS, hold +3.6 ps at FF), levels
  (the partition's run says PASS), IR (1.82% VDD, 1.35% VSS, limit 2%),
  power 172.9 mW, bench 16 of 16, coverage 99.65% of lines and 99.51% of
  branches, mutants 29 of 30 (control 18 of 20), equivalence, gate-level
  simulation and the rest.

The mutant draw left top 110 alive: ``~covered[i]`` stuck at 1 in the
replay register's fault bit, for slot 12 of u_part0's hazard queue
only. The bench case replay_at_retirement, added for it before this run,
uses slots 0 to 11.

Flat timing of this pass (make check-flat-timing) missed hold at FF by
up to 7.5 ps on 23 endpoints, all but one from the top's flush_data
registers into u_part3's pin registers. The other is
u_part0/install_set_reg[4] to its tag SRAM's address, -2.5 ps flat and
+2.0 ps in the partition's own sign-off. Setup, skew (67.1 ps at FF,
91.3 ps at SS) and insertion delay (552.1 ps at SS, limit 595) passed.

Second pass
-----------

The second pass keeps the top on M1 to M7 and reads the partition's
final views in every stage (commits 0468a6e, 22ef001 and 401a9fe). The
global router's ranges still end at M8, with all of M8's capacity held
back, since it takes the top layer of its range as blocked over a
partition. The ECO's slew step picks its drivers at 80% of the limit.

With 15% of M2 held back, the global route overflowed in 162 places (154
on M6, the channels' upper horizontal layer) after 30 extra passes and
stopped. That stop exposed a fault of the flow: the global route runs in
a GUI session, which exited 0 after the error without writing grt.odb,
and make went on to route the older database (DRT-0155, a guide on M8).
run.sh now fails a step that exits 0 without writing its output (commit
5623a23).

With M2 not held back, the global route leaves no overflow: setup +0.8 ps
at SS, hold +4.6 ps at FF. Without M8, the clock reaches the top's flops
at 577.1 ps at SS in the flow's figure, against 526.4 ps with it, and the
flat insertion delay of the first pass (552.1 ps against a target of 595)
would grow by about as much.

===========================  ===============  ===============
Top, global route            first pass       second pass
===========================  ===============  ===============
Signal layers                M2 to M8         M2 to M7
Overflow                     0                0
M6 usage                     10.6%            11.3%
M2 usage                     18.2%            17.2%
Setup at SS, flow            +1.6 ps          +0.8 ps
Hold at FF, flow             +5.0 ps          +4.6 ps
Top flops' clock at SS       526.4 ps         577.1 ps
===========================  ===============  ===============

The detailed route (2,481 s, 8 threads) ended with its sixth iteration at
674 violations: 20,838 after the first, then 1,538, 982, 817 and 674
after the last three. 670 of them lie in the west arm of the horizontal
channel between u_part0 and u_part2 (x 60 to 120 um, y 140 to 160 um),
384 on M2, 135 on M4 and 107 on M3 (227 shorts, 269 end-of-line
keep-outs, 81 metal spacing). The global router's picture of that channel
is no longer one that the detailed router can meet once M8 is gone.

The ECO stage of the second pass was started on this routed database, to
route it again from the guides. Its result is not part of this record.
No sign-off, flat timing or IR run was made on the second pass.

3. Open
=======

- Top routing on M1 to M7. The west arm of the horizontal channel
  carries more horizontal wiring than its 12 um hold on M2, M4 and M6:
  674 detailed-route violations there after six iterations. The traffic
  that the first pass put on M8 over the partitions needs another path,
  from the top's placement (the logic that drives the partitions'
  west-edge ports) or from more channel, which the floorplan limits to 12
  um. The router's stubborn-tiles iterations, which would work on the
  rest, ran out of memory at 14 threads in run top_route_06.
- Top clock without M8: 577 ps at SS at the top's flops in the flow's
  figure, which puts the flat insertion delay near its 595 ps target.
- Flat hold at FF (first pass): -7.5 ps on 23 endpoints, from the top's
  flush_data registers into u_part3's pin registers, and -2.5 ps on
  u_part0's path from install_set_reg[4] to its tag SRAM, which the
  partition's own sign-off reads at +2.0 ps. The partition's hold margin
  is under the 4 to 6 ps by which flat timing reads hold worse inside a
  block.
- Clock slew at the top (first pass): 61.6 ps at TT on
  u_miss_buffer2.read_select_q_reg[2]/CLK, limit 60.
- The partition ECO's post-route hold swaps read each path's points after
  swapping cells of earlier paths, as the top's final stage did before it
  crashed the timer there. In this run it swapped nothing, since one
  endpoint was short and none of its cells qualified; it is written the
  old way still, since changing it would run the signed-off partition's
  ECO again.
- runs/signoff.csv holds the partition's figures of this run and the
  top's of its failing first pass.
- The top's mutant draw caught top 110 only after this run's sign-off,
  with the extended replay_at_retirement (mutants check of ``signoff run
  --only lock,design,bench,coverage,mutants`` on a clean checkout of
  commit fd03cb6); the whole sign-off of the top has not been run with it.
- Coverage at the partition level still reads lines 91 and 92 of
  corvus_part_hazard.sv as never run.
