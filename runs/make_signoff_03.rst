.. ============================================================================
.. make_signoff_03.rst : make signoff from a clean checkout
.. ============================================================================

==================================================================
Run make_signoff_03: both levels rebuilt from a clean checkout
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of the
repository whose ``build`` folder was empty, with an empty HOME, on a
newly started machine (15 cores). It started at commit 13f0c6f and the
clone was moved to commit 9552a50 while the partition's ECO stage ran;
that commit changes only the testbench and documents, which no flow
stage reads, so the partition signoff run and everything after it used
the bench of 9552a50. Nothing came from an earlier results folder. It ran
from 13:10 to 16:58, 3 hours 47 minutes, and ended with
``checks: 13 passed, 0 failed``.

1. Stages
=========

The partition ran at 8 threads; the top at its fixed counts (detailed
route 14, ECO and final 7, the rest 4). Times are wall clock from
build/*/logs/times.txt.

=============  =================  ==============
Stage          corvus_part        corvus_sf
=============  =================  ==============
synthesis      25 s               24 s
floorplan      9 s                10 s
power grid     6 s                7 s
placement      124 s              356 s
scan           18 s               24 s
clock tree     105 s              225 s
global route   221 s              403 s
detailed route 2,833 s            1,396 s
ECO            2,722 s            1,471 s
final          88 s               196 s
GDS            6 s                18 s
views          3 x 21 s           -
=============  =================  ==============

The signoff runs took 12 minutes (partition, 8 cores) and 32 minutes
(top, 8 cores), the own checks 12 minutes. The partition's detailed route
went through the same counts of violations as in run part_eco_01, and its
ECO again inserted 31 hold buffers and made 383 threshold swaps.

2. Sign-off
===========

Both whole runs are SIGNOFF PASS. The lock check is not applicable in
this clone, which stands outside the workspace that holds the locked
limits; every limit that the configurations include was read.

::

  SIGNOFF PASS corvus_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS corvus_sf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

==============================  ==================  ==================
Figure                          corvus_part         corvus_sf
==============================  ==================  ==================
Setup WNS, SS                   +1.7 ps             +34.8 ps
Hold WNS, FF                    +4.1 ps             +2.4 ps
Clock latency, skew at SS       204.1 ps, 34.0 ps   436.5 ps, 58.1 ps
Port skew                       19.2 ps             18.4 ps
Placed cells                    28,925              30,612
Utilization                     54.2%               79.4% of channels
IR drop                         0.35%               1.74%
Power                           31.6 mW             166.5 mW
Coverage, lines and branches    100%, 100%          99.82%, 99.75%
Mutants (control)               29 of 30 (19/20)    29 of 30 (18/20)
DRC markers                     0 in 36 of 169      0 in 186 of 928
                                windows drawn       windows drawn
==============================  ==================  ==================

``--record`` wrote the same figures to runs/signoff.csv as the committed
file holds; the clone's copy did not differ from it.

3. Own checks
=============

================  ========  ==============================================
Check             Result    Figures
================  ========  ==============================================
reset_x           pass      control outputs known five cycles after reset
targets_part      pass      SLVT 10.4%, utilization 54.2%
targets_top       pass      SLVT 13.2%, channels at most 12.000 um, IR
                            summed 2.062% on VDD and 2.070% on VSS
targets_bad       pass      every spoiled input fails
flat_timing       pass      see below
flat_timing_bad   pass      fails on the spoiled SPEF of u_part2
scan_shift_part   pass      2 chains, 5,399 flops
scan_shift_top    pass      10 chains, 29,594 flops
scan_shift_bad    pass      every spoiled netlist fails
================  ========  ==============================================

::

  corner mode   setup_wns  failing  hold_wns  failing clk_insert clk_skew verdict
  SS     func        34.8        0      19.7        0      487.8     84.3 PASS
  SS     shift      780.4        0      19.7        0      487.8     84.3 PASS
  FF     func       123.4        0       1.6        0      346.6     70.6 PASS
  FF     shift      970.9        0       1.6        0      346.6     70.6 PASS

4. Against the recorded runs
============================

Every figure above equals that of runs part_eco_01 (partition) and
make_signoff_02 (top and own checks), and both layout pictures are
byte for byte those of part_eco_01 and make_signoff_02: at a fixed thread
count the flow repeats. The stage times are a third to a half of those
recorded on the earlier machine (partition detailed route 47 minutes
against 2 hours 8 minutes, its ECO 45 minutes against 2 hours 15).

.. image:: make_signoff_03_top.png
   :width: 320
   :alt: corvus_sf routed: four partitions around the cross-shaped spine

.. image:: make_signoff_03_part.png
   :width: 320
   :alt: corvus_part routed: logic above five SRAMs on the south edge

5. Open
=======

- Top hold at FF keeps +2.4 ps on fill_data_reg[11], short of the final
  stage's own 4 ps margin; partition setup at SS keeps +1.7 ps.
- The tree stage still levels on placement parasitics, and the top's ECO
  corrects its overshoot after routing.
- A stage that was stopped after writing its database could leave a file
  that make took as complete. Since commit abcf969 (after this run) the
  flow marks a stage's database as partial while the stage runs and runs
  a marked stage again; this run did not need it.
- The five surviving mutants are explained in the Corvus-SF surviving
  mutants document; none is caught by the bench.
