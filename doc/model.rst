.. ============================================================================
.. model.rst : protocol models of world changes and the partition pipeline
.. ============================================================================

==========================
Corvus-SF protocol models
==========================

The ordering rules of a world change are checked on two Murphi models before
the RTL that carries them is written. The message model
(``model/world_change.m``) has one rule for each message of a change, a fill
and a retirement, and treats a message that its receiver does not expect as
an error. The pipeline model (``model/partition_pipeline.m``) steps one
partition and the top's view of one tracker edge by edge, with the registers
and tables of the partition pipeline and only the stalls and bypasses that
the specification states or that the model proved necessary. Both are
checked exhaustively by rumur at the smallest size at which requests
collide.

Each model keeps every rule that its writer had to decide as a constant. The
decided value is the one checked. ``make model`` also checks each decision
reversed and requires the error that it names, so that every property is
seen to fail once, except the assertions on unexpected messages, on a line
cleaned twice and on a request answered by an inactive tracker, and the
liveness property of the pipeline model. Sections 2.5 and 3.5 describe the
counterexamples, and section 4 lists the testbench cases that follow from
them.

1. Running the models
=====================

``make model`` runs outside CI. It needs rumur (Debian package ``rumur``)
and a C compiler, and builds in ``build/model/``. For each run,
``model/check_model.sh`` sets the constants, generates the verifier with four
threads, compiles it with ``cc -O2 -mcx16`` and runs it under a limit of
300 s. A run that is cut by the limit, or whose result differs from the one
required, fails the target. The reversed runs are compiled with ``-O0``,
because they stop within a few thousand states, and their cover properties
are removed because they stop at the first error.

The results of the run recorded below are given in the following table.
Times are wall-clock times on the shared 15-core machine and vary with its
load by a factor of up to 1.7 between the runs made.

=====================  ==========  ===========  ========  ==========================
Run                    States      Rules fired  Time (s)  Result
=====================  ==========  ===========  ========  ==========================
world_change           2,188,374   10,582,616   119       no error, every cover hit
partition_pipeline     443,272     1,994,775    54        no error, every cover hit
18 reversed decisions  56 to                    0 to 6    each fails on the named
                       114,670                            error
=====================  ==========  ===========  ========  ==========================

Most of the time of the two decided runs is the liveness proof, which rumur
runs on one thread after the search (33 s of the 119 s of world_change are
the search). The whole target took 5 min 9 s, of which about two minutes
are compilation. The state counts of the reversed
runs change from run to run, because the search is spread over four
threads.

2. Message model
================

2.1 Coverage
------------

The message model contains software, the command and completion queues, the
trackers and flush sequencer, the slices with their credits, the partitions
with their L1 check caches, the L2 and the AXI4 memory. Every message below
is a separate rule, so that every order of delivery is explored.

===========================  =================================================
Message                      Effect in the model
===========================  =================================================
change command               enters the command queue while it has room
allocation                   head of the queue takes a free tracker whose
                             range overlaps no allocated tracker, loads every
                             partition's copy and queues *allocated*
allocated completion         software may now write the table
table write                  software writes the new world of the range
release                      taken at once, never queued, and the walk starts
clean-invalidate             per slice in rising line order, only with a
                             credit, over any released tracker
slice completion             the slice completes its oldest operation
credit return                the top pairs it with its oldest operation
start of retirement          walk finished and no operation of the tracker
                             outstanding, L2 drop and marking of the AXI4
                             read, then tracker_retire to every partition
partition retirement         L1 drop, outstanding miss marked, copy inactive
done completion              after every partition has applied the drop
request                      tracker copy first, then the L1, else a miss
miss to the L2               L2 hit answers, else waits on the AXI4 read
AXI4 read                    the memory reads the table at one point and
                             returns the data later
L2 fill                      installed and sent to the waiting misses, or,
                             when marked, dropped, and the misses look up
                             the L2 again
L1 fill                      installed unless marked, and the request
                             repeats its lookup
===========================  =================================================

The model is checked against the properties below.

========================================================  =====================
Property                                                  Kind
========================================================  =====================
verdict world differs from the pointer rule               assertion at each
                                                          verdict
verdict world differs from the last clean-invalidate      assertion at each
                                                          verdict
l1 holds a stale world outside every tracker              invariant
l2 holds a stale world outside every tracker              invariant
two trackers cover one granule                            invariant
done before every line was cleaned exactly once           assertion at done
done before every credit returned                         assertion at done
line cleaned twice by one change                          assertion at the
                                                          slice
every change and request completes                        liveness (deadlock)
unexpected message (release, completion, fill)            assertions at
                                                          receipt
========================================================  =====================

The two verdict checks are independent. The pointer rule takes the world
from the tracker that covers the granule in the top (old ahead of the
slice's pointer, new behind it) or else from the table. The second check
follows each line at the slice: a line belongs to the new world of the last
clean-invalidate that was issued for it, so a verdict with the new world
for a line that was never cleaned, or with the old world after its clean,
fails even where the pointer rule itself would be wrong. The liveness
property requires that from every reachable state a state with no change,
request, fill or completion in flight can be reached, which covers the
deadlock of a change waiting at the head of the queue.

2.2 Sizes
---------

The sizes are the smallest at which two changes, two partitions and a fill
meet on one table line. They are given in the following table.

======================================  ========  ===========================
Item                                    Model     Design
======================================  ========  ===========================
trackers                                2         8
slices and partitions                   2         4
granules, all in one table line         2         64 in a line
lines per granule and slice             1         16
L1 and L2 lines                         1 each    2 x 256 each
credits per slice                       2         16
command queue                           2         128
completion queue                        2         not stated
changes in flight in software           2         any
requests in flight per partition        1         16 and the pipeline
worlds                                  2         4
======================================  ========  ===========================

Trackers, slices, changes and worlds are scalar sets, so that states that
differ only by their names are explored once.

2.3 What the model leaves out
-----------------------------

The message model leaves out the following. The cycle timing of the ports
and of the partition pipeline is the pipeline model's. Allocation loads
every partition's copy in the same step, which the fixed latencies of the
Corvus-SF interface, section 9, guarantee. AXI4 errors and fault verdicts,
configuration writes and clears, resets, error completions and the tracker
bit of the verdict are not modelled. With one table line there are no sets,
ways, LRU or evictions. The round-robin order of the sequencer is left free,
so every order is explored but fairness and the issue rate are not checked.
The slice is taken to order an access behind every clean-invalidate issued
to it before the access's verdict, as section 6.1 of the interface assumes.

2.4 Decisions
-------------

The model fixed the rules below. Decisions 1 to 8 are stated in the
Corvus-SF interface, sections 4, 5.2, 7 and 9, and the model shows that each
is needed. How the top pairs credits with trackers (decision 8) and decision
9 are not stated there.

===  ===========================  =============================================
No   Constant                     Rule
===  ===========================  =============================================
1    RELEASE_BYPASSES_QUEUE       a release never enters the command queue
2    ALLOCATION_WAITS_OVERLAP     a change overlapping an allocated tracker
                                  waits at the queue head
3    COPIES_ACTIVE_BEFORE_REPORT  every partition's copy is active before
                                  *allocated* leaves the completion port
4    WRITE_AFTER_ALLOCATED        software writes the table only after
                                  *allocated*
5    TRACKER_BEFORE_CACHE         a covered granule is answered by the tracker
                                  even when the check cache holds its line
6    ISSUE_NEEDS_CREDIT           the pointer advances only on an issue that
                                  holds a credit
7    RETIRE_AFTER_WALK            retirement starts after the last line of
                                  every slice is issued
8    RETIRE_AFTER_CREDITS         retirement starts after every credit spent
                                  on the tracker has returned, and the top
                                  pairs each credit with its oldest
                                  outstanding operation on that slice, so it
                                  keeps the tracker number of each operation
                                  in issue order
9    L2_DROP_BEFORE_L1            the L2 drop, and the marking of the AXI4
                                  reads in flight, is complete before
                                  tracker_retire reaches any partition
===  ===========================  =============================================

The model also fixed three points of detail. Misses that wait at the L2 on a
marked AXI4 read look the L2 up again and start a new read. A partition
marks its outstanding miss when it applies the drop, whether the miss is
still on its way to the L2, waiting there or on its way back as a fill. The
point at which a line passes to the new world is the issue of its
clean-invalidate, not the credit, because the home node orders later
accesses behind it.

2.5 Counterexamples
-------------------

Each reversed decision gives the shortest counterexample below.

``change_release_queued`` (every change and request completes). Change A is
allocated. Change B overlaps A and waits at the head of the queue. A's
release is queued behind B. B waits for A to retire, and A waits for its
release, so nothing moves again.

``change_overlap_allocated`` (two trackers cover one granule). B is
allocated a second tracker for A's granule while A is allocated.

``change_report_before_copies`` (l1 holds a stale world outside every
tracker). A partition's L1 holds the line with the old world. *Allocated*
reaches software before that partition's copy is active, software writes
the table, and the partition answers from the L1 with a world that the table
no longer holds and no tracker covers.

``change_write_before_allocation`` (l2 holds a stale world outside every
tracker). An AXI4 read takes the old world, software writes the table while
the change is still queued, and the L2 installs the old world for a granule
that no tracker covers.

``change_cache_before_tracker`` (verdict world differs from the pointer
rule). The L1 holds the old world. After the release the line is cleaned,
and the request hits the L1 and gets the old world behind the pointer.

``change_issue_without_credit`` (verdict world differs from the last
clean-invalidate). With one credit per slice the sequencer moves the pointer
over a second line while the slice has no room, so that clean-invalidate is
never delivered. The tracker answers the new world for a line that was never
cleaned.

``change_retire_before_walk`` (done before every line was cleaned exactly
once). Retirement starts after the release and before any issue, and *done*
leaves with the range uncleaned.

``change_retire_before_credits`` (done before every credit returned). The
last line is issued, retirement starts at once, and *done* leaves while the
slice still holds the operation.

``change_l1_drop_first`` (l1 holds a stale world outside every tracker). An
AXI4 read of the line takes the old world before the table write. Retirement
starts, but the L2 drop comes late. The partition applies its drop and marks
its fill. The read data then reaches the L2, which is not yet dropped and
installs the old world. The partition's request repeats, misses, hits the L2
and installs the old world in the L1 after the tracker has stopped answering
there. This rule is missing from the interface (section 2.4, decision 9).

3. Pipeline model
=================

3.1 Coverage
------------

The pipeline model is cycle accurate. Each rule firing is one rising edge,
and its parameters are the inputs of the cycle that ends: a request (or
none), verdict_ready, and at most one event of the top. A fill arrives at
the pin register between two edges, after any latency. The registers and
tables of the partition are modelled as follows.

===================  ========================================================
Item                 Behaviour in the model
===================  ========================================================
I register           request transferred in cycle *r*, loaded on edge *r+1*
A stage              tracker compare against the copy (active and range) and
                     the check-cache address, which the tag and data macros
                     sample at the next edge
L register           valid bits (flip-flops) and data read in the cycle, no
                     data needed for a tracker hit, and a miss sent to the
                     hazard queue, with miss_valid when no fill is outstanding
V register           world evaluated against the copy in the cycle
output buffer        two entries, the head on the verdict port, each with its
                     world evaluated again in every cycle and presented in
                     the next
hazard queue         waiting and repeat counts per line, a repeat taking the
                     check-cache port when the I register is empty, no fill
                     write is due and the output buffer has room
fill                 one outstanding line, marked by a drop, and written into
                     the check cache in a cycle with the I register empty
tracker copy         range and worlds from tracker_load, active from the pin
                     register, pointer from the next-value bus
flush path           top register, pin register and maint register
req_ready            registered, and low when the queue, the I, L and V
                     registers and one more request could exceed the queue,
                     when a fill write is due, or while a repeat waits
===================  ========================================================

The top is reduced to one tracker that loads, activates one cycle later,
lets software write the table two cycles after activation at the earliest,
is released, issues one line per event, drops the L2 and sends
tracker_retire, and is free again four cycles later. These are the shortest
times that the Corvus-SF interface, section 9, allows. A fill returns the
table's current world, or the tracker's old world for a granule that the
tracker covered while the miss was outstanding and before the L2 drop.

The model is checked against the properties below.

========================================================  =====================
Property                                                  Kind
========================================================  =====================
verdict world differs from the pointer rule               assertion at each
                                                          verdict transfer
check cache holds a stale world outside the tracker       invariant
pointer copy differs from the top's pointer               invariant
request answered by an inactive tracker                   invariant
request waits with no fill outstanding                    invariant
second read for a line with a fill outstanding            assertion at a miss
hazard queue overflow                                     assertion every edge
every request gets its verdict                            liveness (deadlock)
========================================================  =====================

The verdict check is the rule of the Corvus-SF interface, section 6.1, at
the ports. A verdict transferred in cycle *v* for a granule that the top's
tracker covers carries the new world when the line's clean-invalidate is
presented on maint in cycle *v+1* or earlier, and the old world otherwise.
For a granule that no tracker covers, before the load and after the tracker
is free again, it carries the table's world, so a stale world after
retirement fails it.

3.2 Sizes
---------

The sizes are given in the following table.

==================================  ========  ===============================
Item                                Model     Design
==================================  ========  ===============================
trackers                            1         8
granules (one line each)            2         64 in a table line
check-cache lines                   1         2 x 256
hazard queue slots                  3         16
output buffer                       2         2
outstanding fills                   1         16
ranges                              3         any
worlds                              2         4
==================================  ========  ===============================

With three queue slots req_ready falls after three requests in a row, so the
model reaches three requests in the I, L and V registers with two verdicts
held, but not the rate of one request per cycle. Four slots give 1,090,502
states and about 220 s on a loaded machine, too close to the limit.

3.3 What the model leaves out
-----------------------------

The pipeline model leaves out a second tracker, sets, ways, tags and LRU,
AXI4 errors, configuration clears, resets and credits (the top issues when
it likes). The L2 is reduced to the choice of fill data above, which rests on
decision 9 of the message model. Activation and freeing take the shortest
latencies only. The five-cycle hit bound and the tracker bit of the verdict
are not checked. The model gives the input register the check cache's port
first and has req_ready fall before a fill write or a repeated lookup
(section 3.4 and section 5). The RTL does otherwise: it gives fill writes
and then repeated lookups the port first, behind a two-entry input
register, and lowers req_ready only when that register pair is full
(Corvus-SF interface, section 3.2). The model does not follow the RTL in
this. The liveness property is checked on the decided model. Its
one reversed run, made with four queue slots, was stopped after 3 min 50 s
with most states still unproven, so the orphan that it would show is also
checked by the invariant on waiting requests, which fails at once.

3.4 Decisions
-------------

The model fixed the rules below. Decisions 10 and 13 are stated in the
Corvus-SF interface, sections 9 and 6.2, and 14 and 16 follow from sections
6.3 and 3.2. Decisions 11, 12, 15 and 17 are not stated there.

===  ===========================  =============================================
No   Constant                     Rule
===  ===========================  =============================================
10   POINTER_NEXT_VALUE           the partition registers the next value of
                                  the pointer on the edge on which the top
                                  loads its own
11   FLUSH_REGISTERS              the clean-invalidate of a line is at the
                                  partition pin in the first cycle in which
                                  the pointer copy has passed the line, and on
                                  maint two cycles after that (3 registers
                                  from the issue)
12   ACTIVATION_SWEEP             on the edge on which tracker_active rises at
                                  the pin register, every request already past
                                  the A stage, including the one leaving it, is
                                  compared with the new tracker's range
13   RETIRE_OVERRIDE              on the edge on which the drop is applied,
                                  every request in flight in the range takes
                                  the new world, whatever its lookup read,
                                  including the one leaving the A stage
14   DROP_BEFORE_FILL_WRITE       a fill write that ends on the drop edge is
                                  not installed
15   MISS_IN_WRITE_CYCLE_WAKES    a request that misses in the cycle in which
                                  its line's fill is written repeats its
                                  lookup like the requests already waiting
16   HAZARD_CHECK_IN_LOOKUP       the check for an outstanding fill is made in
                                  the L stage, so that it sees the miss sent
                                  by the request one cycle ahead
17   READY_COUNTS_INPUT           the reservation behind req_ready counts the
                                  request in the I register, which was
                                  accepted in the cycle before
===  ===========================  =============================================

The model also fixed these points. The drop is applied one edge after the
tracker_retire pin register. Fills outstanding on the drop edge are marked,
including one requested on that edge. The check-cache port goes first to
the request in the I register, then to a fill write, then to a repeat. A
fill write or a repeat therefore takes the port only in a cycle that follows
one without a request transfer, and req_ready is low from the cycle after a
fill arrives, or a repeat becomes due, until it has taken the port. A
verdict that finds both output entries taken goes back to the hazard queue
and repeats its lookup once the buffer has room, so no stage ever stalls.
Every request in the L, V and output registers is evaluated against the
pointer copy in every cycle, not only a held verdict.

3.5 Counterexamples
-------------------

Each reversed decision gives the shortest counterexample below. Cycle *e*
is the first cycle in which the pointer copy shows a line as passed, and
*m* the cycle of its clean-invalidate on maint.

``pipeline_pointer_lags`` (pointer copy differs from the top's pointer). The
partition registers the top's pointer register instead of the next value,
so its copy lags by one cycle from the first issue.

``pipeline_flush_early`` (verdict world differs from the pointer rule). The
top drives tracker_flush in the cycle of the next value, so *m* = *e* + 1.
A verdict held in the output buffer transfers in cycle *e* with the old
world, evaluated in cycle *e* - 1, while *m* <= *e* + 1 requires the new
one.

``pipeline_flush_late`` (verdict world differs from the pointer rule). With
one more register, *m* = *e* + 3. A verdict transfers in cycle *e* + 1 with
the new world, while *m* > *e* + 2 requires the old one.

``pipeline_no_activation_sweep`` (verdict world differs from the pointer
rule). A request leaves the A stage on the edge on which tracker_active
rises, with no tracker hit, and hits the cached line with the old world.
verdict_ready is low. Software writes the table, the tracker is released and
its clean-invalidate passes the line. The held verdict still reads the cache
and transfers the old world behind the pointer.

``pipeline_cache_wins_retire`` (verdict world differs from the pointer
rule). A fill requested before the table write returns the old world and is
installed while the tracker answers. The walk ends and the tracker retires.
A request that hit the tracker and also read the cached line keeps the
cached old world when its tracker hit is cleared at the drop, and transfers
it after retirement.

``pipeline_fill_write_wins`` (check cache holds a stale world outside the
tracker). A fill requested before the table write arrives with the old world
during retirement. Its write ends on the drop edge and is installed after
the drop, so the line holds the old world with no tracker.

``pipeline_miss_in_write_cycle`` (request waits with no fill outstanding).
A second request to the line misses in the cycle in which the line's fill is
written. The fill wakes only the requests that were waiting before, and the
second request waits for a fill that has gone.

``pipeline_hazard_check_early`` (second read for a line with a fill
outstanding). Two requests to one line on successive cycles both miss. The
second made its check in the A stage, before the first sent its miss, and
sends a second miss_valid.

``pipeline_ready_misses_input`` (hazard queue overflow). req_ready leaves
out the request accepted in the cycle before. Requests that all miss on an
outstanding fill fill the queue, and one more is accepted.

4. Testbench cases
==================

Each counterexample and each decided rule gives a case that the top-level
testbench must have. They are given in the following table, with the run or
decision that they come from.

.. list-table::
   :header-rows: 1

   * - No
     - Stimulus
     - Check
     - From
   * - 1
     - Change A allocated. Change B, overlapping A, sent, then 127 more changes so that the queue is full. A's release sent.
     - Release taken at once. B allocated only after A's *done*. No deadlock.
     - change_release_queued
   * - 2
     - Change B overlapping allocated A, and a change C that overlaps neither, behind B.
     - B's *allocated* after A's *done*. C waits behind B.
     - change_overlap_allocated
   * - 3
     - Requests to the range in every cycle around *allocated*, with the line cached in the partition.
     - Every verdict for the range from the cycle after the report has tracker = 1.
     - change_report_before_copies
   * - 4
     - Table writes by the testbench's software model.
     - The memory model flags a write to a granule that no allocated tracker covers.
     - change_write_before_allocation
   * - 5
     - Line cached with the old world. Change, release, walk past the line, then a hit on it.
     - The verdict after the pass has the new world and tracker = 1.
     - change_cache_before_tracker
   * - 6
     - Slices withhold credits, then return them in bursts, during a change.
     - Never more than 16 outstanding per slice. Each line issued once. Requests to lines past the last issued one get the old world.
     - change_issue_without_credit
   * - 7
     - Release, then the slice holds back the credits of the tracker's last operations.
     - No *done* before the last line is issued and its credit has returned.
     - change_retire_before_walk, change_retire_before_credits
   * - 8
     - Two changes walking one slice together, with credits returned slowly.
     - Each *done* only after the credits of its own operations.
     - decision 8
   * - 9
     - Miss next to a retiring range, with its AXI4 read data held back across tracker_retire, then a miss of the same line in a second partition.
     - The read is installed in neither the L2 nor an L1. A request after *done* gets the new world.
     - change_l1_drop_first
   * - 10
     - Every cycle of a walk.
     - Each partition's pointer copy equals the top's pointer.
     - pipeline_pointer_lags
   * - 11
     - verdict_ready low across a pointer crossing, then high one cycle at a time.
     - Verdicts transferred in cycles *m* - 2, *m* - 1 and *m* carry the old, new and new world.
     - pipeline_flush_early, pipeline_flush_late
   * - 12
     - Request accepted one cycle before tracker_active rises at the partition, verdict_ready held low until the pointer passes its line.
     - The verdict transfers with the new world and tracker = 1.
     - pipeline_no_activation_sweep
   * - 13
     - Line cached with the old world, with requests to it in every pipeline stage and the output buffer when the drop is applied.
     - Every request accepted before the drop transfers the new world.
     - pipeline_cache_wins_retire
   * - 14
     - Fill with the old world returned so that its write ends on the drop edge.
     - Line not installed. The next request misses.
     - pipeline_fill_write_wins
   * - 15
     - Second request to a line reaching the L stage in the cycle of the line's fill write.
     - The second request gets its verdict.
     - pipeline_miss_in_write_cycle
   * - 16
     - Two requests to one line on successive cycles, both missing.
     - Exactly one miss for the line.
     - pipeline_hazard_check_early
   * - 17
     - Requests every cycle to missing lines while fills are held back.
     - No request lost or repeated. req_ready low before the queue could overflow.
     - pipeline_ready_misses_input
   * - 18
     - verdict_ready held low for 100 cycles with requests every cycle.
     - No verdict lost or repeated. req_ready falls. Every request answered after verdict_ready returns.
     - section 3.4

5. Consequences for the interface
=================================

Three rules that the models require are not in the Corvus-SF interface, and
one rule there names the wrong cycle. They are listed below with the section
that must carry them.

* Section 5.2, step 5, and section 9: the L2 drop, with the marking of the
  AXI4 reads in flight, must be complete before tracker_retire reaches any
  partition (decision 9).
* Section 9: the clean-invalidate of a line must be at the partition pin in
  the first cycle in which the registered pointer shows the line as passed,
  one cycle after the next value on tracker_pointer. Section 6.1 holds only
  with that alignment (decision 11).
* Section 3.2: the tracker result of every request in flight, not only of a
  held verdict, is evaluated again in every cycle, and against trackers that
  became active after its lookup (decision 12).
* Section 3.2: req_ready must be low in the cycle before a fill write or a
  repeated lookup takes the check-cache port, because a request transferred
  in cycle *k* takes the port in cycle *k+1*. Low in the cycle of the write
  alone does not free the port.
