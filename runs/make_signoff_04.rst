.. ============================================================================
.. make_signoff_04.rst : make signoff from a clean checkout, flow repairs
.. ============================================================================

==================================================================
Run make_signoff_04: make signoff from a clean checkout
==================================================================

``make signoff`` ran in a fresh clone of the repository whose ``build``
folder was empty, with an empty HOME, on a newly started machine (15
cores, 48 GB), on the RTL of commit 9205fe6. Three flow faults showed up
on the way and were repaired in the clone as it went; no stage result
came from an earlier results folder.

1. Faults found
===============

- On a clean checkout make stopped at "No rule to make target
  build/kit/asap7/gds/asap7sc7p5t_28_L_220121a.gds", needed by the
  partition's GDS: the kit's files appear only as a side effect of the
  kit copy, and no rule makes them. The partition's GDS now depends on
  the kit copy's done file, like every stage (commit d276163). Every
  later step of that first invocation failed for want of the partition's
  results, among them flat timing (no top SPEF) and the scan shift
  simulation.
- The partition's ECO stage then aborted after its detailed route
  (signal 6 in ``sta::Properties::getProperty`` on a path end, 2,452 s
  into the stage). Its hold-by-flavour loop read the endpoints and points
  of paths found before its own ``replace_cell`` calls, which rebuild the
  timing graph's edges. The loop now takes every path's endpoint and
  output pins down by name first and finds them again after each swap
  (commit c18e273); the choice of cells is the same. Run top_route_07
  had not met the abort with the same loop. Before the stage ran again,
  the loop was run alone on the routed database at a 12 ps margin and
  made 387 swaps without an abort.
- A failed final stage lost its database but kept its netlist, which is
  written ahead of extraction, so the scan shift check could read a
  netlist beside which flat timing found no SPEF. The final stages of
  both levels now name their netlist, DEF and SPEF to flow/lib/run.sh,
  which removes them before the stage and again when it fails (commit
  238fac6).

``make signoff`` also changed (commit 4752e98): the partition's sign-off
now runs beside the top's stages up to its detailed route, and the top's
sign-off beside the own checks that read no sign-off report, each on
SIGNOFF_SIDE_CORES (6).

2. How the run went
===================

1. ``make signoff`` at commit d276163: the partition ran from synthesis
   through its detailed route and aborted in the ECO stage; the
   invocation was stopped there.
2. ``make -j2 part-final part-views`` at commit c18e273: the ECO stage
   ran again from the routed database, then the final stage, the GDS and
   the three timing views.
3. ``make signoff`` at commit 4752e98, with the partition's stages up to
   date: the partition's whole sign-off beside the top's stages from
   synthesis to detailed route, then the top's ECO stage, which failed
   (section 4), and the own checks. The top's sign-off run, started
   beside the checks with no top database to read, was stopped, and the
   stop ended the invocation before check-targets-top and
   check-targets-bad.

Stage times (wall clock, from ``build/*/logs/times.txt``; the partition at 8
threads, the top's detailed route and ECO at 8, its final stage at 7, the
rest at 4):

================  ===================  ==================
Stage             corvus_part          corvus_sf
================  ===================  ==================
synthesis         39 s                 35 s
floorplan         14 s                 12 s
power grid        9 s                  9 s
placement         229 s                310 s
scan              28 s                 29 s
clock tree        155 s                244 s
global route      326 s                531 s
detailed route    3,296 s              3,468 s
ECO               2,478 s              3,625 s (failed)
final             142 s                not run
GDS               9 s                  not run
views             25, 31 and 26 s      -
================  ===================  ==================

3. Partition
============

The whole sign-off run is SIGNOFF PASS:

::

  SIGNOFF PASS corvus_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

==============================  ==============================================
Figure                          corvus_part
==============================  ==============================================
Setup WNS, SS                   +2.3 ps, config_valid to configured_reg/D
Hold WNS, FF                    +2.5 ps, install_set_reg[4] to the tag
                                SRAM's addr_in[4]
Clock slew at TT                27.9 ps (limit 60)
Port skew at SS                 21.0 ps (limit 58.8)
Clock insertion, skew at SS     209.9 ps mean, 36.4 ps (final stage)
Placed cells                    33,892 (SLVT 10.8%, final stage)
IR drop                         0.368% VDD, 0.333% VSS
Coverage, lines and branches    100%, 100%
Mutants (control)               30 of 30 (19 of 20)
==============================  ==============================================

The ECO inserted 317 cells and made 117 threshold swaps for setup; after
its route, 10 cells took the RVT flavour for hold, and two endpoints
stayed under its 3 ps aim (the tag SRAM's addr_in[4] at +2.5 ps and
active_reg[1]/SI at +2.9 ps).

.. image:: make_signoff_04_part.png
   :width: 320
   :alt: corvus_part after the final stage: logic over the SRAMs on the south edge

4. Top
======

Global route: 0 overflow, setup +1.8 ps at SS and hold +5.0 ps at FF,
32,507 cells, 80.0% of the channels. The detailed route ended at its
iteration 6 with 1,636 violations (584 shorts, 638 end-of-line keep-out,
168 metal spacing, 142 end-of-line spacing, 71 cut spacing, 21 cut
shorts, the rest of other kinds), 1,618 of them in the west arm of the
horizontal channel (x 40 to 120 um, y 140 to 160 um). Run top_route_07's
second pass, on the partition's views of that run, had left 674 there.
The picture shows the routed top: that arm is filled with wiring end to
end.

.. image:: make_signoff_04_top_route.png
   :width: 320
   :alt: corvus_sf after detailed route: the west arm of the horizontal channel is solid with wiring

The ECO stage (flow/corvus_sf/eco.tcl) took 7 delay buffers out of late
clock branches (56 registers behind them), inserted 70 hold cells after
partition outputs and 201 at 127 register inputs, mended 247 drivers over
the slew limit (324 cells inserted and 195 resized in all, from its
change list), and made 463 threshold swaps for setup. It then destroyed
every signal and clock wire and routed again from the guides: the router
ended at its iteration 6 with 34 violations (18 end-of-line keep-out, 6
end-of-line spacing, 5 shorts, 4 metal spacing, 1 cut spacing) after 45
minutes, against the route stage's 1,636. The stage then failed its own
constrained-endpoint check: "There are 709 unconstrained endpoints"
(FLW-0021), after 3,625 s. The stage wrote no database, so the top's
final stage, GDS and sign-off did not run. The 7 trimmed branches hold
only 56 registers, so they do not account for the 709 endpoints. The
ECO's steps up to its detailed route, replayed on the routed database
with ``check_setup -unconstrained_endpoints -verbose`` after them,
listed the same 709: 608 entry registers of u_miss_buffer1 and 101
outputs that u_part1 drives. Its change list holds "resize u_part1
corvus_part BUFx4f_ASAP7_75t_L": the slew step had found u_part1's output
over 256 ps, its master name matched no cell name, and the base name of
the driver before it, left standing, made the partition a BUFx4f. Commit
d4253f3 clears those names for each driver and gives a partition or SRAM
output a buffer instead; the ECO stage has not run with it.

5. Scan shift on the top's stage netlists
=========================================

The scan shift simulation that failed on chain 1 in the first
invocation's top netlist was run on the netlists of the top's scan,
clock tree and global route databases of this run, each with the
partition's final netlist (tests/scan_shift/run.sh top with TOP_NETLIST
set): each passed, 10 chains and 29,618 flops.

6. Own checks
=============

From the third invocation (build/checks/summary):

====================  ========  ========================================================
Check                 Result    Figures
====================  ========  ========================================================
part_build            pass      partition stages, GDS and views up to date
signoff_corvus_part   pass      SIGNOFF PASS, section 3
top_route             pass      top routed database written (1,636 router violations)
top_build             fail      the top's ECO stage: 709 unconstrained endpoints
reset_x               pass      control outputs known five cycles after reset
targets_part          pass      SLVT 10.8%, utilization 52.3%
flat_timing           fail      build/corvus_sf/final.spef is missing
flat_timing_bad       fail      the same missing SPEF
scan_shift_part       pass      2 chains, 5,399 flops
scan_shift_top        fail      build/corvus_sf/final.v is missing
scan_shift_bad        pass      every spoiled netlist fails
signoff_corvus_sf     stopped   no top database to read
targets_top           not run   the invocation was stopped before it
targets_bad           not run   the invocation was stopped before it
====================  ========  ========================================================

The line "scan_in[1] -> scan_out[1] 2700 flops true FAIL simulation:
1422 of 2829 bits wrong" that make printed right after "CHECK FAIL
scan_shift_top", in this run as in the first invocation, is one of
scan_shift_bad's spoiled netlists failing as it should: own_check.sh
showed a passing check's last log lines ahead of its verdict, with
nothing to say whose they were. Since commit d35989e each shown line
carries its check's key. scan_shift_top itself failed only on the
missing netlist.

7. Open
=======

- The top's ECO stage failed on 709 unconstrained endpoints: its slew
  step had made u_part1 a buffer. The repair (commit d4253f3) has not run
  through the stage. Until it does, the top has no final database, GDS,
  sign-off, flat timing or scan shift result on this RTL.
- The top's route stage leaves 1,636 violations in the west arm of the
  horizontal channel; the ECO's route from guides brought them to 34.
- make signoff has not run from a clean checkout to its end in one
  invocation since the RTL of commit 9205fe6.
