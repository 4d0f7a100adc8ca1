.. ============================================================================
.. top_route_06.rst : both levels on the partition's repaired hazard queue
.. ============================================================================

=====================================================================
Run top_route_06: both levels rebuilt, the top on early views
=====================================================================

Commit 9205fe6 changed the partition's RTL: a request answered by a
failed fill no longer leaves with a fault once a tracker that covers it
has retired. This run rebuilt both levels on a new machine with an empty
results folder (15 cores, 48 GB): the partition at 8 threads, the top at
its fixed counts (detailed route 14, ECO and final 7, the rest 4). The
top was laid out on the partition's early views (commit 56c7eb5) while
the partition was routed. Stage times are wall clock from
build/*/logs/times.txt, with both levels running side by side.

.. image:: top_route_06_part.png
   :width: 320
   :alt: corvus_part after the second ECO: logic over the SRAMs on the south edge

1. Partition
============

The partition synthesized to 28,293 cells (5,399 flops). Placement 175
s, clock tree 113 s, global route 341 s, detailed route 3,290 s (0
violations). At the clock tree its setup read -47.1 ps at SS in the flow,
all on paths from inputs to their pin registers, which the ECO stage
mends.

First ECO (commit 56c7eb5)
--------------------------

The ECO stage (2,906 s) inserted 240 hold buffers and made 39 threshold
swaps. A sign-off run of the parasitics, slack and clocks checks on that
database (``--only parasitics,slack,clocks``) read:

- setup -36.2 ps at SS, config_clear to clear_reg, 12 of 11,335
  endpoints, all pin registers of inputs;
- hold -0.1 ps at SS, tracker_load_last[37] to load_last_reg[37], which
  the flow had read at +4.9 ps;
- port skew 21.0 ps at SS against 58.8 ps, mean clock arrival 229.0 ps.

clear_reg sat 64 um from the AND gate that drives its D pin, behind
15.6 ps of wire, and its clock arrived 27 ps before the mean; it had 34
ps of hold and 518 ps of setup on its own paths.

Second ECO (commit 4b68778)
---------------------------

The ECO stage (3,133 s) moved the three pin registers that missed setup,
lay over 20 um from their driver and had over 200 ps of setup onward
(clear_reg, enabled_reg, load_last_reg[35]) beside their drivers, tried
clock buffers in front of the eleven other failing pin registers (each
left hold under the 8 ps margin and came out again), inserted 294 hold
buffers and made 187 threshold swaps, and routed with 0 violations.

Its whole sign-off run (``signoff run``, 4 cores) is not a pass:

::

  FAIL  slack  setup/func/SS: -3.6 ps, tracker_flush_valid to
               u_maint.flush_valid_reg/D; 6 of 11,335 endpoints
               hold/func/FF: -13.6 ps, config_clear to clear_reg/D;
               2 of 11,335 endpoints (also at SS and TT, and in shift)

The move cost clear_reg its hold: beside its driver, its clock comes
over a long leaf wire from the old spot, 41 ps later than the reference
at FF, against a data path of 28 ps. The flow read the move with the
routed parasitics of the old spot, so its hold step saw no miss.

The rest of that run:

::

  SIGNOFF FAIL corvus_part (not signed off): 25 passed; failed: slack,
  clocks, record; not applicable: frozen, antenna, rebuilt, levels,
  goals, faults

- clocks: clock slew 75.0 ps at TT at clear_reg/CLK (limit 60), the
  moved register's long leaf wire; port skew passed.
- record: the figures differ from those that runs/signoff.csv holds from
  run make_signoff_02, on the RTL before commit 9205fe6: synthesized cells
  28,280 against 23,249, cell area 4,920.7 against 4,350.4 um2, die area
  17,361 against 15,695 um2, wire length 271,750 against 222,990 um, power
  32.5 against 31.6 mW. The 18 range compares of the hazard queue's
  retirement check (two 40-bit compares for each of the 16 slots, the
  entering request and the replay register) account for about 5,000 of
  the synthesized cells, and the floorplan grows with the cell area. The
  file was not rewritten, since the run does not pass.
- bench 15 of 15 runs, coverage 99.45% of lines and 99.29% of branches
  (lines 91 and 92 of corvus_part_hazard.sv not run), mutants 28 of 30
  (control 17 of 20; survivors listed in the Corvus-SF surviving mutants
  document, section 3), IR drop 0.36% VDD and 0.33% VSS, power 32.5 mW,
  DRC, LVS, equivalence and gate-level simulation passed.

2. Top
======

Global route
------------

The top synthesized and was placed on the early views (abstract and SS
and FF views written from the partition's global-route database on
placement parasitics). At global route: 0 overflow (M8 1.96% of its
tracks used), setup +0.9 ps at SS and hold -3.3 ps at FF after repair,
32,602 cells, 80.0% of the channels. The top's flops were clocked 506.6
to 598.4 ps at SS (mean 530.8 ps, 91.7 ps apart) in the flow's figures,
which count the clock port's driving cell (about 41 ps); in run
top_route_05 they were 516.8 to 630.5 ps.

.. image:: top_route_06_grt.png
   :width: 320
   :alt: routing congestion heat map of the top after global route

Detailed route
--------------

The detailed route reached 7 violations after its sixth iteration, as
the same route did in run top_route_05 (408 there after ten): 16,358,
2,838, 1,894, 120, 60, 7, 7. The seven are M8 minimum step and spacing to
the VDD and VSS straps, one V7 cut spacing, and one M5 spacing to
u_part0's obstruction, near the crossing (x 15 to 144 um, y 171 to 181
um) and on u_part0's edge.

Three attempts were killed by the kernel for want of memory:

- with -droute_end_iter 24, the first stubborn-tiles iteration (the
  eighth) grew the process from 19 GB to 48 GB (beside the partition's
  ECO, 16 GB);
- with -droute_end_iter 7, which still runs that iteration, the same, on
  its own;
- with -droute_end_iter 6 and one reroute round (five nets' wires
  destroyed and routed again from new guides), the round took the
  violations from 7 to 92 after five iterations and grew the process to
  31 GB, beside the partition's ECO.

The route that stands (commit 6d68a1d) ends with iteration 6 and has no
reroute round.

ECO and final
-------------

.. image:: top_route_06_top.png
   :width: 320
   :alt: corvus_sf after the final stage: logic and wires in the cross-shaped channels around four partitions

The ECO stage (commit 6d68a1d, 7 threads) ran on the partition's final
views of the second ECO: 389 cells inserted (hold cells, slew buffers),
16 late-branch delay buffers removed, 24 resized and 91 threshold swaps.
Its detailed route stopped on DRT-1231 (a pin without an access point,
entry_line_reg[317]/D) after two iterations at 128 violations; the stage
destroyed that net's wires and routed again, as written. That second
route started over on the whole top (16,387 violations after its first
iteration, 3,016 after its second) and ended with iteration 6 at 254
violations (175 metal spacing, 34 minimum step, 16 shorts, 29 others).
The first of its seven iterations took about 20 minutes.

The final stage's figures, from the flow's reports on the ECO's
extracted parasitics:

===================================  ======================
Figure                               corvus_sf
===================================  ======================
Setup WNS, SS                        +24.7 ps
Hold WNS, FF                         +4.5 ps
Top flops' clock at SS, flow figure  486.0 to 556.4 ps, mean 518.5, 70.3 ps apart
Partition flops at SS, flow figure   504.6 to 515.6 ps
Cells                                32,975
Utilization of the channels          80.1%
Router violations                    254
===================================  ======================

No sign-off of the top was run: with 254 router violations and the
partition's sign-off failing, it could not pass, and the run ended
before it could be started. Flat timing, top IR and scan shift were not
run.

3. Open
=======

- Partition: the ECO's moved registers need their clock from a tap near
  their new place, or the move timed with its new wires and a hold pass
  after it; setup at SS on six pin registers still misses by up to 3.6
  ps.
- Top: the router leaves 7 violations where its stubborn-tiles
  iterations, which would work on them, need more memory than the
  machine has at 14 threads. The ECO stage's retry after DRT-1231 routes
  the whole top again and, ended at iteration 6, leaves 254: the retry
  must keep the routed wires, or the pin's access must be mended before
  the route.
- runs/signoff.csv still holds the figures of run make_signoff_02.
- Four partition mutants survive without a test (Corvus-SF surviving
  mutants, section 3).
