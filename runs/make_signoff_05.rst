.. ============================================================================
.. make_signoff_05.rst : make signoff from a clean checkout, second run
.. ============================================================================

==================================================================
Run make_signoff_05: make signoff from a clean checkout
==================================================================

``make signoff`` ran in one invocation in a fresh clone of the
repository at commit a15c70e, with an empty ``build`` folder and an empty
HOME, on the RTL of commit 9205fe6 (15 cores, 48 GB). Nothing came from
an earlier results folder. While the partition's stages ran, the clone
took commits e9db4a9 (the top's cell padding) and 2ffe00a (the top ECO's
list of detoured nets); both change only the top's flow scripts, which no
partition stage or check reads, and both were in place before the top's
first stage. The top therefore ran at commit 2ffe00a, with the padding
that commit cd9315c has since taken out again.

1. Stage times
==============

Wall clock, from ``build/*/logs/times.txt``; the partition at 8 threads,
the top's detailed route and ECO at 8, its final stage at 7, the rest at
4. Other runs shared the machine for part of the time (the trials of
runs/top_route_08.rst, run top_eco_01 and a CI run).

================  ===================  ==================
Stage             corvus_part          corvus_sf
================  ===================  ==================
synthesis         28 s                 30 s
floorplan         9 s                  16 s
power grid        8 s                  11 s
placement         164 s                361 s
scan              19 s                 42 s
clock tree        117 s                307 s
global route      328 s                475 s
detailed route    3,883 s              3,997 s
ECO               2,627 s              5,668 s
final             141 s                314 s
GDS               9 s                  27 s
views             31, 35 and 31 s      -
================  ===================  ==================

2. Partition
============

The partition's whole sign-off (6 cores, beside the top's stages up to
its detailed route) is SIGNOFF PASS, 28 checks passed, with every figure
as in run make_signoff_04: setup +2.3 ps at SS, hold +2.5 ps at FF,
33,892 cells, utilization 52.3%, IR drop 0.368%, lines and branches
100%, mutants 100% (control 95%), no router or DRC violation.

3. Top
======

Global route: 0 overflow, setup +9.7 ps at SS, hold +3.8 ps at FF, 33,131
cells, each as in run top_route_08, which ran the same flow on the same
views. The route stage ended its iteration 6 with 4,654 violations
(iteration 4: 5,107), 4,648 of them in the west arm of the horizontal channel, most at x 20 to 60 um,
where the padding had moved cells; run make_signoff_04, without it, had
left 1,636. Commit cd9315c takes the padding out again.

On the route stage's parasitics the top read setup -64.5 ps at SS and
hold -7.2 ps at FF. The ECO stage trimmed 1 late clock branch, put 22
hold cells after partition outputs and 219 and then 29 at register
inputs (151 and 22 endpoints), and
mended 228 drivers over the slew limit. Its incremental global route
lengthened the guides of 47 nets by over half (reports/eco_detours.txt,
the longest from 255 um to 413 um), far fewer and shorter detours than
run top_eco_01's 130. Its detailed route, from the guides after every
wire was destroyed, went 26,878, 12,228, 10,392, 8,155, 7,675, 7,501 and
7,366 violations over its iterations 0 to 6 (89 minutes, 21.8 GB at its
peak); 7,360 of the 7,366 lie in the west arm. After the route it made
166 threshold swaps (316 cells inserted, 182 resized and 1 removed in
all). On its extraction the top reads setup +14.3 ps at SS and hold
-36.8 ps at FF (TNS -312.4 ps), 33,446 cells, SLVT 15.0%.

So the two top layouts on this RTL fail in the same channel from two
sides: where the ECO's global route takes nets out of the arm (run
top_eco_01), the detailed route comes clean and timing fails by almost
2 ns; where it leaves them (this run), timing is within 40 ps and the
arm holds over 7,000 router violations.

The final stage gave 6 delay cells the SLVT flavour for slew and 3 cells
the RVT flavour for hold, and left 25 endpoints short of its 4 ps hold
aim; on its extraction, setup +15.7 ps at SS and hold -35.8 ps at FF
(TNS -308.2 ps), 33,446 cells, SLVT 15.0%, 80.2% of the channels.

.. image:: make_signoff_05_top.png
   :width: 320
   :alt: corvus_sf after the final stage of run make_signoff_05: the west arm of the horizontal channel solid with wiring

4. Checks
=========

From build/checks and the invocation's output, when this record was
written, 5 hours 32 minutes after the start:

====================  ========  ==========================================================
Check                 Result    Figures
====================  ========  ==========================================================
part_build            pass      partition stages, GDS and views
signoff_corvus_part   pass      SIGNOFF PASS, section 2
top_route             pass      top routed database (4,654 router violations)
top_build             pass      top ECO, final stage and GDS (7,366 router violations)
reset_x               pass      control outputs known five cycles after reset
targets_part          pass      SLVT 10.8%, utilization 52.3%
flat_timing           fail      SS: setup -22.6 ps (2 endpoints), clock skew 192.5 ps (limit
                                100), insertion 688.5 ps at axi_araddr_reg[16] (limit 595);
                                FF: hold -35.8 ps (78 endpoints), skew 151.5 ps
flat_timing_bad       pass      the spoiled input fails, as it should
scan_shift_part       pass      2 chains, 5,399 flops
scan_shift_top        pass      10 chains, 29,618 flops
scan_shift_bad        pass      every spoiled netlist fails, as it should
signoff_corvus_sf     running   see below
targets_top           not run   runs after the top's sign-off
targets_bad           not run   runs after the top's sign-off
====================  ========  ==========================================================

The top's whole sign-off (6 cores) had then reported:

- fail electrical: 62 pins over the slew limit at SS, the worst _23963_/A1
  at 0.578 ns (limit 0.32).
- fail slack: hold -35.8 ps at FF on 16 endpoints (table_base_reg[35] to
  u_table_reader.base_high_q_reg[35]), -11.5 ps at TT on 3; setup met at
  every corner.
- fail lvs: 19 shorts, among them VDD to VSS, in the routed wiring that
  the router's violations leave.
- fail clocks: port skew 142.9 ps at SS (limit 58.8), axi_araddr_reg[16]'s
  clock 143 ps after the mean of the port registers, 24 of 441 over.
- pass: lock, size, structure, crossings, design, equiv, grid, placement,
  parasitics, corners, power, bench, coverage, exceptions, constrained
  and sdc.
- not yet reported: routing, drc, ir, macros, rtl, gatesim, mutants,
  levels, goals and record.

The invocation had not ended when the record was written, so its exit
status and final count are not known from this run.

