.. ============================================================================
.. top_eco_01.rst : the top's ECO stage with the mended slew step
.. ============================================================================

=====================================================================
Run top_eco_01: the top's ECO, final stage and sign-off
=====================================================================

The top's ECO stage ran again with commit d4253f3 (the slew step no
longer swaps a partition or SRAM for a buffer) on the routed database of
run make_signoff_04, RTL of commit 9205fe6, followed by the final stage,
the GDS and the whole ``signoff`` run of the top. It is the first top
layout on the repaired RTL that reached GDS. It is not signed off.

1. The ECO stage
================

The stage took 3,467 s at 8 threads (the detailed route 45 minutes,
21.9 GB at its peak). On the route stage's parasitics, before its edits,
the top read setup -69.7 ps at SS and hold -18.2 ps at FF. It trimmed 7
late clock branches, put 70 hold cells after partition outputs and 201 at
127 register inputs, mended 247 drivers over the slew limit (one of them
the partition output u_part1/miss_tag[0], which now gets a buffer), and
made 486 threshold swaps after its route: 325 cells inserted, 194 resized
and 7 removed in all (reports/eco_changes.txt). The 709 unconstrained
endpoints of run make_signoff_04 are gone.

The detailed route, from the guides after every wire was destroyed, went
22,333, 3,905, 2,368, 129, 9, 2 and 1 violations over its iterations 0 to
6. The one left is M6 spacing between net6616 and u_part2's obstruction at
(143.78, 48.14) um.

Setup, though, fell to -1,963.6 ps at SS, from reserve_line_reg[4] to
u_miss_buffer1.read_select_q_reg[3]. The path's XOR2 drives 90.3 fF on
one load and takes 1,234 ps. Its net, _13929_, had 17 guide boxes (86 um
of guides) after the global route stage and 242 (728 um) after the ECO's
incremental global route. That route lengthened the guides of 130 nets
by over half, _13929_ among them, which the ECO had not touched ahead of
it, and took them out of the full west arm into the west and north edge
channels. That is how the detailed route came clean, and why timing did
not. Commit 2ffe00a makes
the stage list such nets and warn of them; it does not stop them.

2. The final stage and sign-off
===============================

The final stage took 269 s: 22 delay cells took the SLVT flavour for
slew, 13 cells the RVT flavour for hold, 41 endpoints stayed short of its
4 ps hold aim. 32,825 cells before fill (SLVT 15.8%), setup -1,963.6 ps at
SS and hold -67.4 ps at FF on its extraction. GDS in 28 s.

The whole ``signoff`` run of the top (``--out
build/signoff/corvus_sf_eco01``, 4 cores, 76 minutes) failed:

::

  SIGNOFF FAIL corvus_sf (not signed off): 25 passed; failed: routing, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

- slack: setup -1.9636 ns at SS (164 of 18,722 endpoints), -1.6785 ns at
  TT, -1.5504 ns at FF; hold -0.0343 ns at SS (9 endpoints), -0.0488 ns
  at TT, -0.0674 ns at FF (30 endpoints,
  u_completion_queue.delay_word_q[0]_reg[19] to [41]).
- electrical: 423 pins over the slew limit at SS, the worst the entries'
  clock gates' SE pins at 3.518 ns (limit 0.32); 17 pins over their
  capacitance limit (_29473_/Y 122.3 fF, limit 46.08).
- routing: the one M6 spacing violation above.
- clocks: port skew 129.9 ps at SS (limit 58.8), announce_valid_reg's
  clock 130 ps after the mean of the port registers, 8 of 441 over.

- record: the figures differ from those that runs/signoff.csv records
  (of run top_route_07's first pass): setup -1.9636 ns against 0.019191,
  hold -0.067421 ns against 0.00357, wire length 451,970 um against
  407,190.

Among the 25 that passed are lvs, drc (the kit's deck found no marker
where the router had left its one), ir, macros, levels, gatesim and
mutants.

.. image:: top_eco_01_top.png
   :width: 320
   :alt: corvus_sf after the final stage of run top_eco_01: wiring along the west and north edge channels

The picture shows the detours: the west edge channel and the north
channel west of the column carry wiring along their whole length, which
they did not after the route stage (runs/make_signoff_04_top_route.png).
