.. ============================================================================
.. mutants.rst : mutants that the bench does not catch, and why
.. ============================================================================

==============================
Corvus-SF surviving mutants
==============================

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic at each level, and runs the top-level testbench against
each. This document lists every mutant that survives that draw, what it
changes, and why no bench run can catch it without breaking a rule of the
Corvus-SF interface. The numbers are those of the sign-off draw with its
default seed.

1. Survivors
============

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Level, no.
     - Mutant
     - Why the bench cannot catch it
   * - partition 20
     - corvus_part_cache, the way-0 valid bit of a set is also set by an
       install into way 1 (``install_here & ~install_way`` with the
       inversion stuck at 1).
     - An install into way 1 while way 0 is invalid does not happen. The
       victim way is taken from the valid bits of the lookup, which a drop
       in the same cycle clears; a miss looked up in the cycle before a
       drop is marked stale by the retirement and the drop (mark_stale
       covers both cycles) and is not installed; a second install into the
       same set takes the other way of an install that has validated it.
       This is read from the RTL and not proved by a tool: the proof that
       sign-off tries starts from zeros and cannot use this invariant. The drops run now sends, in each of 23 rounds, a miss of
       the set of a line that sits alone in way 0 one cycle later against
       a one-granule change's retirement, and then checks that the line
       misses and gives the new world.
   * - partition 95
     - corvus_part_intake, req_ready is not cleared by the reset (the
       reserved count still is).
     - req_ready then falls one cycle later, in the first cycle after the
       partition's reset acts, because the configured flag clears. The
       port is still closed within five cycles of rst_n falling, which is
       what section 1 of the interface allows.
   * - top 12
     - corvus_part_tracker in partition 0, the pin register of
       tracker_active for tracker 1 stuck at 1.
     - The tracker's copy only counts where a request's range bit is set,
       and that bit is set by the tracker's load and cleared at its
       retirement. So the stuck bit only makes the tracker answer between
       its load and its activation, with the old world and the tracker
       bit set, which the interface allows for a change that is not yet
       reported as allocated (section 6).
   * - top 91
     - corvus_completion_queue, the shift of the word in the last queue
       slot on a pop (``pop`` stuck at 0 in the word of slot 4).
     - Every event that may still reach the queue holds a slot from its
       decision on, and the command port closes while the slots could run
       out, so the queue does not hold all its words while a pop and an
       arrival meet, and the last slot's shift is not used. This is read
       from the slot accounting of the RTL; no tool proved it.
   * - top 110
     - In the draw on the RTL of commit 9205fe6, number 110 is a mutant of
       corvus_part_hazard in partition 0. The command-queue mutant that an
       older draw gave this number is not in that draw.
     - A bench case catches it (section 3).

2. Bench runs added for these survivors
=======================================

Two checks were added while these survivors were studied. Neither catches
the survivors above, for the reasons given there.

- +test=hazard: with every hazard queue full and the fills held, a core
  reset; each partition must then take as many misses again as before the
  reset, with no fill returned. A partition whose reserved count is not
  cleared by the reset (a stronger variant of survivor 95, written by hand
  in a scratch copy of the RTL) takes none and fails this run.
- +test=drops: the drop race of survivor 20, above. In a scratch build with
  a probe in the check cache of partition 0 (not part of the repository),
  seed 12, the misses of the 23 rounds were looked up in every cycle from
  16 before to 6 after the drop of their set. The one looked up in the
  cycle of the retirement saw the way-0 line still valid, chose way 1, was
  marked stale and looked up again after the drop. A hand-written copy of
  mutant 20 passed this run, as the reasoning above says. With the
  drop's own cycle also taken out of mark_stale in that copy, the run
  fails in the round that sends its miss 26 cycles after the release: the
  way-0 line is not read again.

3. Survivors caught since
=========================

The partition's draw on the RTL of commit 9205fe6 in run top_route_06
caught 28 of 30 mutants (control 17 of 20) and left four survivors with no
explanation, listed below. Bench cases were then added for each, and the
same draw in run top_route_07 (whole sign-off of the partition, RTL of
commit 9205fe6, bench of commit cd81a43) caught 30 of 30 (control 19 of
20). Only survivor 95, explained above, remained, and survivor 20 was set
aside as before.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Partition no.
     - Mutant and the bench case that catches it
     - Caught in top_route_07 by
   * - 5
     - corvus_part_lookup, ``~retire_covered`` stuck at 0 in the stage-L
       wait state. The term is ANDed with wake_fault, so a fill that
       fails in the cycle in which a waiting request is in stage L never
       marks that request for a fault, with or without a retirement. The
       request repeats its lookup, misses, and is answered from a second
       read. fault_in_lookup puts a second request of the missing line
       in stage L in the cycle of the failed fill. Twin trials with an
       OKAY read find the offset at which it last waits for the fill, and
       the trial with SLVERR at that offset requires fault = 1.
     - +test=hazard, seed 6
   * - 30
     - corvus_part_miss, the stale bit of fill entry 6 set in every
       cycle out of reset. A fill into entry 6 is then taken as requested
       before a drop, so it is not installed and its waiting requests
       repeat their lookup. Entry 6 is used only while entries 0 to 5 are
       outstanding, so the request waits for reads of other lines.
       miss_beside_held_reads holds six reads of one partition for 1,500
       cycles and requires a seventh miss to be answered within 200
       cycles, and its line to hit afterwards.
     - +test=hazard, seed 6
   * - 98
     - corvus_part_hazard, hazard slot 5 is never taken as covered by a
       retirement. faults_around_retirement holds ten faulted requests
       inside and outside a retiring range in the queue.
     - +test=hazard, seed 6
   * - 107
     - corvus_part_hazard, hazard slot 6 takes every granule at or above
       the retiring range's first as covered. faults_around_retirement
       has faulted requests below the range wait while it retires.
     - +test=hazard, seed 6

The coverage check of run top_route_07 still reads lines 91 and 92 of
corvus_part_hazard.sv as never run: a request that enters the queue
already marked for a fault in the cycle of a retirement that covers it.

The top-level draw on the RTL of commit 9205fe6 leaves three survivors:
top 12 and top 91, which section 1 explains, and top 110. The bench case
for top 110 is listed below. Its first form caught a hand-made copy of the
mutant that changed every hazard slot, but the draw in run top_route_07
(whole sign-off of the top) still left top 110 alive. The drawn mutant
changes slot 12 of partition 0 alone, while the case's twelve requests took
slots 0 to 11, and its sweep stopped at the first trial in which the
retirement fell among the replays. The case was then extended as the table
says. With it, the same draw (the mutants check of ``signoff run --only
lock,design,bench,coverage,mutants`` on a clean checkout of commit
fd03cb6) catches top 110, and only top 12 and top 91 survive.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Top no.
     - Mutant and the bench case that catches it
     - Hand-made copy fails
   * - 110
     - corvus_part_hazard in partition 0, ``~covered[i]`` stuck at 1 in the
       fault bit that slot 12 alone passes to the replay register (the
       mutated term is ANDed with bit 12 of ready_select). A request in
       slot 12 marked for a fault that is chosen for the replay register
       in the cycle of a retirement covering it keeps the fault, and
       leaves with fault = 1 instead of repeating its lookup.
       replay_at_retirement queues sixteen requests of one granule of a
       change, which fill the hazard queue, and answers their read with
       SLVERR. Each trial lets the beat and the slices' credits go a set
       number of cycles apart. The offset runs in single cycles from the
       beat ahead of the credits, where every request takes the tracker's
       world, to the first offset at which every request repeats its
       lookup, and each offset is tried at two phases of the read port,
       which takes a beat only in some cycles. Every trial is checked: no
       request of the granule may have fault = 1, and each leaves with the
       new world. The case also fails when some distance from beat to
       credits between those two ends was not tried.
     - +test=hazard, seed 6, both levels

On unmodified RTL every partition runs 38 trials, at every distance from
the beat 2 cycles ahead of the credits to 16 cycles after them. Every
request takes the tracker's world up to a distance of 0, and every request
repeats its lookup from 16. The 30 trials in between have every count from
15 down to 1 of requests taking the tracker's world, so the retirement
falls after each number of replays. The sweep lengthens the run from 0.9 s
to 1.5 s.

A copy of the mutant for slot 12 alone, written by hand into
corvus_part_hazard.sv (``~covered[i] | (i == 12)``) and so present in all
four partitions, fails +test=hazard with seed 6 at the partition level and
at the top level (BENCH FAIL, 16 failures at each level). In each
partition, the two trials with the beat 4 cycles after the credits, in
which twelve requests take the tracker's world, fail with request 12
leaving with fault = 1, for example:

.. code-block:: text

   replay at retirement, partition 0: verdict 10d01d51 of request 12
   (granule 0f000002c6) in cycle 25147 has world 0 tracker 0 fault 1,
   SLVERR beat 25126, credits from 25122, done 25146

Copies for slot 0 alone and for slot 15 alone were run only as
+test=hazard with seed 6, in a build of the testbench outside the sign-off
tool. Both fail in every partition: slot 0 in the trials with the beat 16
cycles after the credits, and slot 15 in those with the beat 1 cycle after
them.
