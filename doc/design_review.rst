.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

=========================
Corvus-SF design review
=========================

The specification was reviewed before design work began. Concrete cases
were worked through it step by step, and its budgets were computed again.
Cases 1 to 12 are the faults that the review showed. Cases 13 to 18 were
found later, by reading the plan while the ports and ordering rules were
written, and their fixes are in the Corvus-SF interface. High severity marks a case that gives
a wrong verdict, loses or repeats a request, deadlocks, or misses a target.
Medium marks a case at the ends of the address space, or a physical risk
with a fix in the floorplan.

The table gives each case, its fix and the test or run that covers it.
Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - The pointer path was split 0.45 ns in the top and 0.70 ns in the
       partition. With OCV and clock derates it was about 85 ps over the
       cycle, so a partition could see a pointer update one cycle late.
     - high
     - The top sends the next pointer value, which the partition registers
       at its pin on the same edge as the top's register. The shares are
       0.90 ns and 0.12 ns (Corvus-SF specification, section 7.1).
     - +test=pointer. Run make_signoff_01, routed and after its ECO, on
       the partition's SS view of run part_eco_01: setup slack at SS into
       the tracker_pointer pins of u_part0 to u_part3 of +241.6, +311.7,
       +235.1 and +222.0 ps (OpenSTA on the final netlist and SPEF).
   * - 2
     - With a slice out of credits the sequencer went on issuing. The
       pointer passed lines that were never cleaned, and a change could
       finish with lines not issued.
     - high
     - A 16-credit counter per slice in the sequencer. A pointer moves only
       on an issue that spends a credit, and the partition's maintenance
       path never stalls (specification, section 1.3).
     - +test=credits
   * - 3
     - The order of the granule table write and the change command was not
       defined. A fill during a change could install old worlds that stayed
       in use after it, or a queued change could leave its range open while
       fills brought in the new worlds.
     - high
     - Two-phase change. The allocation is reported, software writes the
       table and releases the tracker, and the tracker retires after a drop
       in every cache (specification, section 1.4).
     - Message model (make model). +test=races
   * - 4
     - Dropping a large range from the L2 takes hundreds of cycles. A fill
       issued after allocation could read an L2 line not yet dropped and
       install old worlds in an L1.
     - high
     - The drop is made at retirement in every L1 and the L2, while the
       tracker still answers for the range. A fill issued before the drop
       has ended is not installed.
     - Pipeline model (make model). +test=large_change, with a 64 MB change
       and misses beside its range.
   * - 5
     - LRU bits in the single-port tag macro needed a write on every hit.
       Hits that alternate between the two ways of one set halved the
       lookup rate.
     - high
     - Valid and LRU bits are flip-flops in every cache. Tag macros are
       written only on fills and drops.
     - +test=workload, with alternating-way hits (FIGURE lookups_per_cycle)
   * - 6
     - With 15 hazard queue entries held, four requests accepted on
       successive cycles could all miss and find one free entry.
     - high
     - A request reserves a slot when it is accepted, and req_ready counts
       the reservations (specification, section 2.3).
     - +test=hazard
   * - 7
     - A verdict held by verdict_ready low while the pointer passed its
       line left with the old world. A registered ready without a skid
       dropped or repeated a verdict.
     - high
     - The tracker result is evaluated again in every cycle until the
       verdict transfers, and the output has a two-entry skid.
     - +test=pointer
   * - 8
     - Valid bits in the tag macro are random after reset. A core reset
       alone or a table base change left old lines valid, and the core lost
       its configuration in a core reset alone.
     - high
     - Valid bits are flip-flops, cleared by reset and by a change of
       enable or table base. Fills issued before a clear are not installed.
       The ring node delivers the configuration again after a core reset,
       and the ports stay closed until it has arrived.
     - +test=resets (including a table-base change), four-state reset simulation
   * - 9
     - A range that ends at the last granule needs an exclusive limit of
       2^40, which is 0 in 40 bits, so the compare never matched.
     - medium
     - Trackers hold the first and the last granule, both inclusive.
     - +test=address_ends
   * - 10
     - The registers of eight trackers, about 790 um2 (1,185 um2 for
       twelve), did not fit at the crossing. The pointer registers spread
       over 75 um or more, and the four next-pointer paths differed.
     - medium
     - Each slice's pointer registers and next-pointer logic sit beside
       that partition's pins. Only allocation and arbitration sit at the
       crossing (specification, section 5.3).
     - Run top_place_01 placed each slice's pointer unit beside its
       partition. In run top_route_01 the four next-pointer paths differ
       by 77 ps, all with at least +237.0 ps of setup slack at SS.
   * - 11
     - About 340 wires from the west edge ran along the 12 um horizontal
       arm and needed 66 to 78% of its M4 and M6 tracks beside the arm's
       logic. The die width stated then broke the channel limit.
     - medium
     - The command bus runs along the north edge channel to the queue at
       the north end of the vertical arm, and the AXI4 read data along the
       horizontal arm. The die is about 295 x 266 um (specification,
       section 5.3).
     - Met at global route. Run top_route_01, on the real partition
       views, left 179 overflowing gcells after 30 rerouting passes (160
       on M4), most at the east end of the horizontal arm, and the passes
       detoured clock nets there by up to 0.8 ns. Run top_route_02 put
       the clock nets on M5 to M7 and kept back 10% of M4 and M6 and 30%
       of M2: no overflow, but the router used no track over the
       partitions, and three register-tree nets ran round u_part0, 160 to
       210 um longer than their span. Run top_route_03 routed globally up
       to M8 at no capacity, which frees M7 over the partitions, and kept
       back 20% of M2 and 5% of M4 and M6: no overflow, with M2 at 18.2%,
       M4 at 14.5% and M6 at 11.7% used, and setup at -46.6 ps before
       repair instead of -742.3 ps.
   * - 12
     - NUM_TRACKERS was to be set at the first synthesis, but the cell
       targets count placed cells, and placement adds about 15,000 cells
       in hold, port and clock buffers.
     - medium
     - The estimates count placed cells without taps, fill and decap.
       NUM_TRACKERS is set from the synthesized count plus those additions
       and checked at the first placement (specification, section 10).
     - Run num_trackers set NUM_TRACKERS to 4 from the counts at 8 and 4.
       Runs part_eco_01 and make_signoff_02, and make_signoff_03 from a
       clean checkout, hold 28,925 cells in each
       partition and 30,612 in the top, both routed, 146,312 in all
       against the estimate of 114,000. The clock trees with their
       balancing, the hold repair, the ECO's 285 hold cells and the port
       and repair buffers added 6,345 cells to the top's 24,267 from
       synthesis.
   * - 13
     - A change at the head of the command queue waits for an overlapping
       tracker whose release is queued behind it, so neither can move.
     - high
     - Fixed in the specification. Releases never enter the command queue
       and are accepted while it is full (Corvus-SF interface, section
       5.2, step 3).
     - +test=commands
   * - 14
     - A verdict stalled until its tracker retires falls back to the world
       that its cache lookup read, which is stale.
     - high
     - Retirement gives the tracker's new world to every request accepted
       and not yet answered (Corvus-SF interface, section 6.2).
     - +test=pointer, with verdict_ready low across a retirement
   * - 15
     - A fill that a drop or clear keeps from installation could still
       answer its waiting requests with old worlds.
     - high
     - Such a fill answers no request, and the waiting requests repeat the
       lookup (Corvus-SF interface, sections 6.2 and 6.3).
     - +test=races, +test=resets (table-base change)
   * - 16
     - A change could be reported done while the slices were still
       cleaning its last lines.
     - high
     - A credit returns only when its clean-invalidate has completed, and
       done waits for every credit of the tracker's operations (Corvus-SF
       interface, sections 4 and 5.2).
     - +test=credits
   * - 17
     - After a core reset, AXI4 responses and credits for traffic issued
       before it could arrive and be taken for later traffic.
     - high
     - Fixed in the specification. The core reset also resets the AXI4
       partner and the slices' maintenance ports, and the credit counters
       restart at 16 (Corvus-SF interface, section 1.1).
     - +test=resets
   * - 18
     - The flush pointer of a range that ends at the top of the address
       space wraps to 0 after its last line, so the range's lines read as
       ahead of it again.
     - medium
     - The pointer has a wrap bit above PA[51:6] (Corvus-SF interface,
       section 6.1).
     - +test=address_ends

Every bench run named above passes on the RTL of commit d439543 and later
(signoff bench at both levels), and ``make model`` passes with each decided
rule also run reversed and seen to fail. The physical rows rest on the
first placements, and row 1 also on the next-pointer slack, which waits
for real partition views at the top.
