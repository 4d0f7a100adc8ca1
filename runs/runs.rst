.. ============================================================================
.. runs.rst : table of flow runs
.. ============================================================================

==============
Corvus-SF runs
==============

Every run that decided something is listed below, with a record of its
cause and fix. Slack is at SS with 5% OCV and the specification's
uncertainty. Hold, overflow and DRC are blank where the run stopped before
the stage that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - part_place_01
     - d57e0b4
     - corvus_part
     - placement
     - -193.4
     - -88,461
     - 
     - 
     - 
     - 26,029
     - 49.7%
   * - top_place_01
     - 653e987
     - corvus_sf
     - placement, ideal clock, stand-in partition views
     - -27.4
     - -27.4
     - -2.6
     - 0 (scratch)
     -
     - 25,951
     - top's own logic
   * - part_route_01
     - d439543
     - corvus_part
     - global route; detailed route not converged
     - -1.2
     - -1.2
     - -8.4 (FF)
     - 0
     - about 2,000 to 8,000 (router, unfinished)
     - 28,894
     - 54.1%
   * - part_route_02
     - f4f9ba9
     - corvus_part
     - detailed route, GDS, views, whole sign-off (OPEN)
     - -9.4
     - -814.6
     - -2.5 (FF)
     - 0
     - 0
     - 28,894
     - 54.1%
   * - part_eco_01
     - f4f9ba9
     - corvus_part
     - ECO on the routed database, GDS, views, whole sign-off (PASS)
     - +1.7
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 28,925
     - 54.2%
   * - top_route_01
     - f4f9ba9
     - corvus_sf
     - global route, stopped before repair
     - +40.4 (after the tree)
     - 0
     - +4.0 (FF, after the tree)
     - 179
     -
     - 30,865
     - top's own logic
   * - top_route_02
     - f4f9ba9
     - corvus_sf
     - detailed route, final, GDS, whole sign-off (FAIL)
     - -20.8 (final stage)
     - -85.0
     - -73.3 (FF, final stage)
     - 0
     - 1
     - 31,709
     - 79.6% of the channels
   * - top_route_03
     - f4f9ba9
     - corvus_sf
     - detailed route, ECO, final, GDS, whole sign-off (PASS)
     - +35.9 (sign-off)
     - 0
     - +1.9 (FF, sign-off)
     - 0
     - 0
     - 30,438
     - 79.4% of the channels
   * - make_signoff_01
     - f4f9ba9
     - corvus_sf
     - ECO, final, GDS, make signoff, slew swap, whole sign-off (PASS)
     - +34.8 (sign-off)
     - 0
     - +3.3 (FF, sign-off)
     - 0
     - 0
     - 30,626
     - 79.4% of the channels
   * - make_signoff_02
     - f4f9ba9
     - corvus_sf
     - ECO with late-branch trim, final with hold swap, GDS, make signoff, whole sign-off (PASS), flat skew 84.3 ps
     - +34.8 (sign-off)
     - 0
     - +2.4 (FF, sign-off)
     - 0
     - 0
     - 30,612
     - 79.4% of the channels
   * - make_signoff_03
     - f4f9ba9
     - corvus_part and corvus_sf
     - make signoff from a clean checkout: both levels from RTL to GDS, whole sign-off at both (PASS), own checks 13 of 13, figures and pictures equal to part_eco_01 and make_signoff_02
     - +1.7 partition, +34.8 top (sign-off)
     - 0
     - +4.1 partition, +2.4 top (FF, sign-off)
     - 0
     - 0
     - 28,925 and 30,612
     - 54.2%, 79.4% of the channels
   * - top_route_04
     - c3aba0a
     - corvus_part and corvus_sf
     - partition rebuilt to GDS and views, whole sign-off (PASS, figures of part_eco_01); top global route 407 overflow at the old margins, 0 at 15%/0%/0%, detailed route stopped after ten passes (1,667 violations)
     - +1.7 partition (sign-off); -12.3 top (global route)
     - 
     - +4.1 partition (FF, sign-off); -20.4 top (FF, global route)
     - 0 (top, after commit 78fe7a6)
     - 1,667 (top, stopped)
     - 28,925 and 32,993 (top at global route)
     - 54.2%, 79.7% of the channels (top at the clock tree)
   * - top_route_05
     - 937cd16
     - corvus_sf
     - west arm at 70% in global placement, register tree feed trunk, M8 open to the global router (commit 25e60cf); global route 0 overflow; detailed route at 7 violations after 28 passes, not finished
     - -1.9 (global route)
     - -1.9
     - -78.0 (FF, global route, one scan path)
     - 0
     - 7 (router, unfinished)
     - 32,246 (global route)
     - 79.6% of the channels (global route)
   * - top_route_06
     - 9205fe6
     - corvus_part and corvus_sf
     - partition: routed, ECO moving far pin registers (commit 4b68778), whole sign-off fails slack and clocks; top: laid out on the partition's early views (commit 56c7eb5), detailed route ended at iteration 6 with 7 violations (commit 6d68a1d), ECO and final with 254 router violations after a DRT-1231 restart; no top sign-off
     - partition -3.6 (sign-off); top +24.7 (final, flow)
     - partition -9.4 (sign-off)
     - partition -13.6 (FF, sign-off); top +4.5 (FF, final, flow)
     - 0
     - partition 0; top 7 after route, 254 after ECO (router)
     - partition 33,904 (final, with taps); top 32,975 (final)
     - top 80.1% of the channels (final)
   * - top_route_07
     - 9205fe6
     - corvus_part and corvus_sf
     - partition: ECO with near clock leaves and SLVT late clocks, final stage's clock leaf flavours (commits 4f24e62, 9d5cbff), whole sign-off PASS; top first pass: M8 at 0.93, routed and ECO routed again from guides to 0 violations, whole sign-off fails routing (M8), macros, lvs and drc (early abstract), electrical and clocks (slew); second pass on M1 to M7 and the final views: global route 0 overflow with M2 not held back, detailed route 674 violations in the west channel after iteration 6; no sign-off
     - partition +2.2 (sign-off); top +19.2 (sign-off, first pass)
     - 0
     - partition +2.0 (FF, sign-off); top +3.6 (FF, sign-off, first pass)
     - 0 (first pass); 162 at 15% of M2 held back, 0 with none (second pass)
     - partition 0; top 0 (router) and 34 (sign-off deck) in the first pass, 674 (router) in the second
     - partition 33,915; top 33,096 (first pass)
     - partition 52.3%; top 80.1% of the channels (first pass)
   * - make_signoff_04
     - 9205fe6
     - corvus_part and corvus_sf
     - make signoff from a clean checkout: kit rule, partition ECO abort and a failed final stage's leftover netlist repaired on the way (commits d276163, c18e273, 238fac6); partition to GDS and views, whole sign-off PASS; top detailed route 1,636 violations (1,618 in the west arm of the horizontal channel); top ECO and later steps as the record says
     - partition +2.3 (sign-off); top +1.8 (global route)
     - 0
     - partition +2.5 (FF, sign-off); top +5.0 (FF, global route)
     - 0
     - partition 0; top 1,636 (router, route stage)
     - partition 33,892; top 32,507 (global route)
     - partition 52.3%; top 80.0% of the channels (global route)
   * - top_eco_01
     - 9205fe6
     - corvus_sf
     - ECO stage with the mended slew step (commit d4253f3) on the routed database of make_signoff_04, final stage, GDS, whole sign-off (FAIL: slack, electrical, routing, clocks); the ECO's incremental global route detoured 130 nets round the full west arm
     - -1,963.6 (sign-off)
     - -212,300 (sign-off, 164 endpoints)
     - -67.4 (FF, sign-off)
     - 
     - 1 (router, ECO stage)
     - 32,825 (final, before fill)
     - 
   * - top_route_08 to top_route_12
     - 9205fe6
     - corvus_sf
     - five trials on the west arm's wiring, judged at global route: padding (kept, commit e9db4a9), ordered read-entry banks with and without padding, the arm at 50%, the arm's global-route capacity cut; none brought the arm within the detailed router's reach
     - +9.7 (global route, top_route_08)
     - 0
     - +3.8 (FF, global route, top_route_08)
     - 0 (08 and 09), 191 (10), 424 (12)
     - 
     - 33,131 (global route, top_route_08)
     - 
   * - make_signoff_05
     - 9205fe6
     - corvus_part and corvus_sf
     - make signoff from a clean checkout in one invocation (top at commit 2ffe00a, with the cell padding since taken out): partition to GDS and views, whole sign-off PASS; top to GDS, route stage 4,654 violations and ECO 7,366 (router, nearly all in the west arm); the checks as the record says
     - partition +2.3 (sign-off); top +15.7 (final, flow)
     - 0
     - partition +2.5 (FF, sign-off); top -35.8 (FF, final, flow)
     - 0
     - partition 0; top 7,366 (router, ECO stage)
     - partition 33,892; top 33,446 (final)
     - partition 52.3%; top 80.2% of the channels (final)
