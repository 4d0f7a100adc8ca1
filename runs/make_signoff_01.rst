.. ============================================================================
.. make_signoff_01.rst : make signoff at both levels after the boundary ECO
.. ============================================================================

=======================================================================
Run make_signoff_01: make signoff at both levels after the boundary ECO
=======================================================================

Run top_route_03 signed off the top on the partition's views, but flat
timing through both levels missed hold at FF by 12.4 ps on 384 endpoints.
This run changed the top's ECO stage (flow/corvus_sf/eco.tcl) to close
those paths, ran the ECO and final stages again from the routed database
of run top_route_03, and then ran ``make signoff`` at commit ae9d2ab.

1. Cause
========

The failing endpoints were u_part2's miss-line and miss-tag outputs into
the entries of u_miss_buffer2, and the AXI4 read-data inputs into the
table reader's beat register. OpenSTA on the top alone, with the
partition's FF view, and flat timing of the same databases give for one
of them (u_part2 miss_line[13] into u_miss_buffer2 entry 9):

=================================  ======================  =================
Point, FF                          Top on the views        Flat
=================================  ======================  =================
Split buffer output                133.4 ps                133.1 ps
Partition clock pin                156.2 ps (81 ps slew)   (inside the wire)
Partition output pin               341.6 ps                324.3 ps
Capture clock at the entry         327.3 ps                327.3 ps
=================================  ======================  =================

The view is one lumped clock load at the end of the top's wire, which
gives 22.8 ps of wire delay into the pin, and its clock-to-output arcs
count the partition's own clock wire again, so a path out of a partition
arrives about 17 ps later on the views than flat. For the inputs, the
port budgets count from the mean clock arrival of the top's registers on
the views, and from every register's in flat timing, where the
partitions' earlier registers pull the mean forward.

2. Fix
======

The ECO stage now holds every endpoint reached from an input port or a
partition output to 20 ps of hold slack on the views, and the rest to
4 ps as before. Two trials on the same routed database shaped it:

- A delay cell in front of each short endpoint's D pin, one pass: 1,322
  cells at 738 endpoints. Flat hold at FF then read -4.4 ps on 26
  endpoints. The cells on some loads of a partition output take those
  loads off the output, whose view then gives the other loads an earlier
  arrival.
- The same with the endpoints collected again after each pass: 1,616
  cells in four passes. The detailed route stopped with DRT-1231 at the
  SE pin of an entry register beside new cells, and without that stop
  (one site of padding) it held 14 violations for over ten passes; it was
  stopped.

The committed stage first gives each partition output short of the
margin its delay cells right after the pin, one for all of its loads,
while their setup slack is over 120 ps; then the endpoints' passes follow
as before, until none is short. New cells keep one site clear on each
side, and a stop on DRT-1231 reroutes that pin's net and routes again
(not needed in this run).

3. ECO and final stages
=======================

``make top-eco TOP_THREADS=10`` and ``make top-final TOP_THREADS=10`` ran
from the routed database of run top_route_03:

1. The partition tree took one delay buffer, as in run top_route_03.
2. 56 delay cells went in after partition outputs, and 233 cells at 152
   endpoints in the first endpoint pass; the second pass found none
   short.
3. Four drivers over the slew limit were mended.
4. Detailed route of the new cells took 38 min 12 s; its violations after
   each pass were 882, 50, 31, 6 (ten passes) and 0.

=============================  ===================  ===================
Figure                         top_route_03         make_signoff_01
=============================  ===================  ===================
Setup WNS, SS (final stage)    +35.9 ps             +34.8 ps
Hold WNS, FF (final stage)     +1.9 ps              +3.3 ps
Hold cells of the ECO          101                  289
Cells (without fill)           30,438               30,626
SLVT share                     13.3%                13.2%
Router markers                 0                    0
=============================  ===================  ===================

.. image:: make_signoff_01_top.png
   :width: 320
   :alt: corvus_sf routed: four partitions around the cross-shaped spine

The partition's layout is that of run part_eco_01 (runs/part_eco_01.png).

4. make signoff
===============

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record TOP_THREADS=10``
ran in a checkout of commit ae9d2ab with the results folder of the runs
above. Every stage's input stamp matched the commit's files, so no stage
of either level ran again: the partition's databases are those of run
part_eco_01, the top's through detailed route those of run top_route_03,
and its ECO and final databases those of section 3. It is therefore no
rebuild from a clean checkout (section 6).

The partition's whole run, with ``--record`` (12 cores, about 20
minutes), is again SIGNOFF PASS, with the figures of run part_eco_01:
setup +1.7 ps at SS, hold +4.1 ps at FF, 28,925 cells at 54.2%, IR drop
0.32% and 0.35%, coverage 100% of lines and branches, mutants 29 of 30
(control 19 of 20), no DRC marker.

The top's whole run, with ``--record`` (12 cores, 45 minutes), failed on
slew alone. These lines are from its report:

::

  fail  electrical   11 of 13 items passed, 336 s
       fail slew/func/SS 221 pins over; worst
            u_miss_buffer2.g_entry[5].line_entry_reg[1]/D 0.4272 ns (at most 0.32)
       fail slew/shift/SS 221 pins over; worst
            u_miss_buffer2.g_entry[5].line_entry_reg[1]/D 0.4272 ns (at most 0.32)
  SIGNOFF FAIL corvus_sf (not signed off): 28 passed; failed: electrical;
  not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: setup +34.8 ps at SS, hold +3.3 ps at FF, clock
latency 436.6 ps and skew 73.9 ps, port skew 18.6 ps, IR drop 1.74% and
1.72%, 166.5 mW, 30,626 cells, coverage 99.82% of lines and 99.75% of
branches, mutants 29 of 30 (control 18 of 20), and no DRC marker in the
186 of 928 windows that the deck ran on. The slew misses are the loads of
the delay cells after partition outputs: an RVT HB1xp67 drives up to 16
entry registers along the arm, and those wires were routed after the
ECO's slew repair, which saw them without parasitics.

5. Own checks
=============

The own checks of ``make signoff`` on these databases (the last three,
the top's scan shift, its spoiled-netlist runs and the summary, were run
by hand from the same checkout after the make process was stopped by
mistake while the partition's scan shift ran):

================  ========  ==============================================
Check             Result    Figures
================  ========  ==============================================
reset_x           pass      control outputs known five cycles after reset
targets_part      pass      SLVT 10.4%, utilization 54.2%
targets_top       pass      SLVT 13.2%, channels at most 12 um, IR summed
                            2.062% on VDD and 2.070% on VSS
targets_bad       pass      every spoiled input fails
flat_timing       open      see below
flat_timing_bad   pass      fails on the spoiled SPEF of u_part2
scan_shift_part   pass      2 chains, 5,399 flops
scan_shift_top    pass      10 chains, 29,594 flops
scan_shift_bad    pass      every spoiled netlist fails
================  ========  ==============================================

Flat timing:

::

  corner mode   setup_wns  failing  hold_wns  failing clk_insert clk_skew verdict
  SS     func        34.8        0      19.7        0      504.2    100.7 FAIL
  SS     shift      780.4        0      19.7        0      504.2    100.7 FAIL
  FF     func       123.4        0       1.5        0      355.1     79.1 PASS
  FF     shift      970.9        0       1.5        0      355.1     79.1 PASS

Hold at FF now passes through both levels (+1.5 ps, against -12.4 ps in
run top_route_03), and the skew over every flop at SS is 0.7 ps over its
limit: the latest flop, fill_data_reg[19], is clocked 0.7 ps later than
in run top_route_03 (504.2 ps), against the same earliest flop in
u_part2. Moving the partitions' clock later would take the skew back, but
the input maint3_credit into u_part3 has only 1.5 ps of hold at FF.

6. Slew of the delay cells and the top's sign-off again
=======================================================

The final stage (flow/corvus_sf/final.tcl, commit 86da59d) now reads the
ECO's extracted parasitics and gives each delay cell that drives a pin
over the slew limit its SLVT flavour, which shares the RVT cell's layout
and wires. An OpenSTA trial on the final netlist beforehand, with all 56
of the cells after partition outputs swapped, left no register pin over
the limit and the top's hold at FF at +3.3 ps. ``make top-final
TOP_THREADS=10`` then swapped 13 cells (those whose loads were over the
limit), and its report shows no slew miss, setup +34.8 ps at SS and hold
+3.3 ps at FF. Flat timing and the top's scan shift simulation on the new
netlist gave the figures of section 5 unchanged (hold +1.5 ps at FF, skew
100.7 ps at SS; 10 chains, 29,594 flops).

``signoff run signoff/corvus_sf.toml --record`` (12 cores, 48 minutes)
then ran whole at commit 86da59d on the new final database and GDS:

::

  PASS  electrical   13 of 13 items passed, 488 s
  PASS  slack        36 of 36 items passed, 494 s
  PASS  routing      6 of 6 items passed, 1206 s
  PASS  ir           2 of 2 items passed, 1234 s
  PASS  lvs          7 of 7 items passed, 1421 s
  PASS  clocks       16 of 16 items passed, 1469 s
  PASS  mutants      2 of 2 items passed, 2270 s
  PASS  drc          3 of 3 items passed, 2902 s
  SIGNOFF PASS corvus_sf: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

=============================  ===========================================
Figure                         Value
=============================  ===========================================
Setup slack                    +34.8 ps (func, SS)
Hold slack                     +3.3 ps (FF)
Clock latency, skew            436.6 ps, 73.9 ps (SS)
Port skew                      18.6 ps
IR drop                        1.74% on VDD, 1.72% on VSS
Power                          166.5 mW
Placed cells                   30,626, 79.4% of the channels
Coverage                       99.82% of lines, 99.75% of branches
Mutants                        29 of 30, control 18 of 20
DRC                            0 markers in 186 of 928 windows
=============================  ===========================================

The DRC deck ran on the windows that sign-off drew, not on the whole die.
The top's targets check on this run passes (SLVT 13.2%, channels at most
12.000 um, IR drop summed over the levels 2.062% on VDD and 2.070% on
VSS).

7. Open
=======

- Flat skew at SS, 100.7 ps against 100 ps (listed in signoff/pending).
  The partitions' earliest flop and the top's latest are 0.7 ps too far
  apart; moving the partition tree later costs hold on inputs into the
  partitions that have 1.5 ps at FF, so the fix belongs in the top's tree
  at fill_data_reg and its leaf.
- No rebuild from a clean checkout: ``make signoff`` reused every stage.
  The partition's stages and the top's through detailed route ran before
  this run, the top's through the clock tree with setup.tcl and clock.tcl
  before their last edits, which touched only global-route settings, and
  with their input stamps rewritten by hand (run top_route_03). From the
  stage times of the runs, a clean rebuild would take over six hours on
  this machine.
- ``make signoff`` was stopped by mistake after the partition's scan
  shift check, and its last three steps were run by hand from the same
  checkout. The top's whole sign-off of section 6 ran by itself, not
  inside ``make signoff``.
- The top's ECO and final stages ran on 10 threads, while the Makefile's
  default for the top is 4, and detailed routing repeats exactly only at
  a fixed thread count.
