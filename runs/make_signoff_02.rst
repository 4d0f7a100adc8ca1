.. ============================================================================
.. make_signoff_02.rst : make signoff after the late clock branches' trim
.. ============================================================================

===================================================================
Run make_signoff_02: the late clock branches trimmed, flat skew met
===================================================================

Run make_signoff_01 left one miss: flat skew over every flop at SS was
100.7 ps against the limit of 100 ps. This run changed the top's ECO and
final stages (commits 66b2212 and b0cd49f), ran them again from the
routed database of run top_route_03, and then ran ``make signoff`` at
commit b0cd49f. The partition is that of run part_eco_01, unchanged.

1. Cause
========

OpenSTA on the top alone (final netlist and SPEF of run make_signoff_01,
SS, the partition's SS view) gives the late clock arrival at each of the
top's 7,790 flops of clk, counted from the clock port's driving cell:
mean 466.6 ps, the bulk from 445 to 491 ps, and 79 flops on ten leaf
nets from 508 to 525 ps, with nothing between 491 and 508 ps. Each of the
ten leaf buffers has one delay buffer in front of it, and seven of them
hang on one level-6 net (clknet_6_63__leaf_clk_regs) that already has
three delay buffers ahead of it. These buffers come from the tree stage's
branch levelling (balance_top_branches in flow/corvus_sf/clock.tcl),
which judges on placement parasitics; routed, the levelled branches came
out 42 to 57 ps after the mean. The latest flop, fill_data_reg[19], sat
behind clkbalance_25 (30.7 ps at SS) on clkbuf_leaf_36_clk_regs.

2. Fix
======

- ECO stage (flow/corvus_sf/eco.tcl): after extraction, a branch whose
  latest flop lies more than half the top's skew share (30 ps) after the
  mean of the top's flops at SS loses the delay buffer in front of its
  head, if its earliest flop then stays within 30 ps before the mean. The
  net above the head loses its wires and is routed again with the ECO's
  cells; until then it carries its routed wire capacitance as a load.
  Ten buffers went (clkbalance_25, 27, 31, 32, 36, 37, 39, 267, 290, 291),
  each worth 23.9 to 27.1 ps. The top's own skew at SS fell from 78.1 ps
  to 44.3 ps (eco_trimmed_clocks report, 46.3 ps before the ECO's route).
- Final stage (flow/corvus_sf/final.tcl): the ECO judges hold on
  parasitics from before its own route, and the rerouted level-6 net
  came out slower than its stand-in load: beat_data_reg[11] into
  fill_data_reg[11] read -0.7 ps of hold at FF after the final stage,
  both on the views and flat. The final stage now gives an endpoint
  short of 4 ps of hold the RVT flavour of its data path's LVT and SLVT
  cells, endpoint first, while the worst setup slack through the cell
  stays over 20 ps. It swapped place6019 (BUFx3, LVT to RVT), and that
  endpoint reads +2.4 ps; it stays in the stage's report as short of the
  4 ps margin.
- Each top stage now keeps a fixed thread count (flow/top.mk): detailed
  route 14, ECO and final 7, the rest 4.

3. ECO and final stages
=======================

``make top-final`` (ECO and final at 7 threads) from the routed database
of run top_route_03:

1. Ten late branches trimmed (mean 466.6 ps, window 30 ps).
2. The partition tree took one delay buffer, as before.
3. 56 delay cells after partition outputs, and 229 cells at 149 endpoints
   in the first endpoint pass; the second pass found none short.
4. Four drivers over the slew limit mended; detailed route 48 min 52 s
   to 0 violations; the stage took 58 min.
5. Final stage: 14 delay cells took the SLVT flavour for slew, one buffer
   the RVT flavour for hold.

=============================  ===================  ===================
Figure                         make_signoff_01      make_signoff_02
=============================  ===================  ===================
Setup WNS, SS (sign-off)       +34.8 ps             +34.8 ps
Hold WNS, FF (sign-off)        +3.3 ps              +2.4 ps
Clock skew (sign-off)          73.9 ps              58.1 ps
Port skew (sign-off)           18.6 ps              18.4 ps
Cells (without fill)           30,626               30,612
SLVT share                     13.2%                13.2%
Router markers                 0                    0
=============================  ===================  ===================

.. image:: make_signoff_02_top.png
   :width: 320
   :alt: corvus_sf routed: four partitions around the cross-shaped spine

The partition's layout is that of run part_eco_01 (runs/part_eco_01.png).

4. make signoff
===============

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=7`` ran at commit
b0cd49f in the checkout whose results folder held the stages above.
The partition's stages and the top's stages through detailed route
matched the commit's files and did not run again; so this is not a
rebuild from a clean checkout (README, Status).

The partition's whole run, with ``--record``, is again SIGNOFF PASS with
the figures of run part_eco_01: setup +1.7 ps at SS, hold +4.1 ps at FF,
28,925 cells at 54.2%, IR drop 0.35%, coverage 100% of lines and
branches, mutants 29 of 30 (control 19 of 20), no DRC marker.

The top's whole run, with ``--record`` (7 cores, 76 minutes), is SIGNOFF
PASS, 29 checks passed. These lines are from its report:

::

  PASS  slack        36 of 36 items passed, 448 s
  PASS  clocks       16 of 16 items passed, 1391 s
  PASS  routing      6 of 6 items passed, 1468 s
  PASS  ir           2 of 2 items passed, 1823 s
  PASS  mutants      2 of 2 items passed, 4016 s
  PASS  drc          3 of 3 items passed, 4535 s
        note: the deck ran on 186 of the die's 928 windows; --seed draws others
  SIGNOFF PASS corvus_sf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +34.8 ps at SS, hold +2.4 ps at FF, clock latency
436.5 ps and skew 58.1 ps, port skew 18.4 ps, IR drop 1.738%, 166.5 mW,
30,612 cells at 79.4% of the channels, coverage 99.82% of lines and
99.75% of branches, mutants 29 of 30 (control 18 of 20), no DRC marker in
the 186 windows drawn.

5. Own checks
=============

``checks: 13 passed, 0 failed``:

================  ========  ==============================================
Check             Result    Figures
================  ========  ==============================================
reset_x           pass      control outputs known after reset
targets_part      pass      SLVT 10.4%, utilization 54.2%
targets_top       pass      SLVT 13.2%, channels at most 12 um, IR summed
                            2.062% on VDD and 2.070% on VSS
targets_bad       pass      every spoiled input fails
flat_timing       pass      see below
flat_timing_bad   pass      fails on the spoiled SPEF of u_part2
scan_shift_part   pass      2 chains, 5,399 flops
scan_shift_top    pass      10 chains, 29,594 flops
scan_shift_bad    pass      every spoiled netlist fails
================  ========  ==============================================

Flat timing:

::

  corner mode   setup_wns  failing  hold_wns  failing clk_insert clk_skew verdict
  SS     func        34.8        0      19.7        0      487.8     84.3 PASS
  SS     shift      780.4        0      19.7        0      487.8     84.3 PASS
  FF     func       123.4        0       1.6        0      346.6     70.6 PASS
  FF     shift      970.9        0       1.6        0      346.6     70.6 PASS

The skew over every flop at SS is 84.3 ps (100.7 ps in run
make_signoff_01), from u_part2/tracker_first_reg[106] to
fill_data_reg[19], now at 487.8 ps. The top's own flops spread over
61.7 ps flat at SS, 1.7 ps over the top's share of 60 ps in the
architecture's budget; that share is a plan figure, not a limit, and
the skew over every flop passes with 15.7 ps to spare.

6. Open
=======

- The final stage leaves fill_data_reg[11] at +2.4 ps of hold at FF,
  short of its own 4 ps margin (reports/final_hold_swaps.txt).
- The tree stage still levels on placement parasitics; the ECO undoes
  its overshoot after routing instead of the tree stage avoiding it.
