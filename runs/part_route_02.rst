.. ============================================================================
.. part_route_02.rst : partition detailed route, final and first sign-off
.. ============================================================================

======================================================
Run part_route_02: partition route and first sign-off
======================================================

The partition of run part_route_01 was taken on from its global route with
the committed stage scripts, 8 threads. M2 and M3 had been offered less to
the global router (layer adjustments 0.50 and 0.40, against 0.20 above),
since the markers of the first attempts lay mostly there. The detailed
route then converged, and the final stage filled each threshold flavour's
rows with its own filler, wrote the database, netlist, DEF and SPEF, and the
GDS was streamed. The three timing views and the abstract were written from
it, one corner a session.

1. Detailed route
=================

The router's count of violations after each optimization pass is given
below, as route.log gave it.

==========  ==========
Pass        Violations
==========  ==========
0           8,779
1           1,144
2           692
3           30
4 and 5     4
6           0
==========  ==========

The route took 8,087 s (2 h 15 min) on 8 threads and 14.9 GB at its peak,
most of it in pass 0. The wire length was 222,934 um with 318,634 vias;
M2 to M6 carry 48 k, 82 k, 52 k, 20 k and 21 k um.

2. First whole sign-off
=======================

``signoff run signoff/corvus_part.toml`` was run whole on this layout. Its
verdict was FAIL, on four checks.

=============  ===========================================================
Check          Result
=============  ===========================================================
gatesim        every run failed from random and all-ones starts: the
               bench released the ring reset after one ring cycle, before
               the synchroniser had cleared the ring node's output
structure      23 unread inputs not listed (line offset and reserved bits
               of the request word, test_mode)
slack          setup at SS -9.4 ps on tracker_load_last[32] to
               load_last_reg[32] (257 endpoints, -0.81 ns in all); hold at
               FF -2.5 ps on tracker_load_last[15] (7 endpoints)
record         no row in runs/signoff.csv
=============  ===========================================================

Every other check passed, among them drc, lvs, routing, ir (0.35% on VSS,
0.32% on VDD), electrical, clocks, coverage (100% of lines and branches)
and mutants (26 of 30, 86.7%; control 19 of 20). The flow's own final
report read -0.8 ps of setup at SS and -7.3 ps of hold at FF on the same
paths, so the flow's extraction was about 9 ps kinder to the spine inputs
than sign-off's.

3. Fixes
========

The bench now holds the ring reset for six ring cycles at start, and the
interface states that each reset is held for at least five cycles of its
own clock. The partition's gate-level runs then passed, 22 of 22. The unread
inputs are listed with their reasons.

4. Second whole sign-off
========================

The same layout was signed off again with the bench fix and the listed
inputs, with --record, which wrote its figures to runs/signoff.csv. Every
check passed but slack, whose three failing items are those of section 2:
setup/func/SS at -9.4 ps, and hold/func/FF and hold/shift/FF at -2.5 ps.
With those items listed in signoff/pending, a third run gave SIGNOFF OPEN.
Its main figures are given below.

==========================  ===================
Figure                      Value
==========================  ===================
Placed cells                28,894
Utilization                 54.1%
Clock latency, skew (SS)    204 ps, 34 ps
IR drop                     0.35%
Power (workload, TT)        31.6 mW
Lines, branches covered     100%, 100%
Mutants caught              26 of 30 (control 19 of 20)
==========================  ===================

5. Open
=======

The spine-input pin registers sit in a window of about 100 ps between the
setup and hold budgets of their ports, and their clock arrives 20 ps before
the mean at SS but 32 ps after it at FF, so the flow's repair could not
meet both. A scripted ECO on the routed database (hold buffers and
threshold swaps on those paths only) is the next step. A first attempt
read -1.4 ps of setup at SS and +3.2 ps of hold at FF in the flow, was not
judged by sign-off and is not part of the flow, and each pass took about
two hours of detailed routing.
