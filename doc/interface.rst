.. ============================================================================
.. interface.rst : ports, formats, registers and ordering rules
.. ============================================================================

==========================
Corvus-SF interface
==========================

Corvus-SF checks every snoop and clean-invalidate that a home node sends to
its four last-level cache slices against the world of the 4 KB granule that
the 52-bit physical address falls in. This document gives everything that is
seen at the ports of the top (``corvus_sf``) and of the partition
(``corvus_part``), and the outcome wherever two requests can meet on one
address or resource. Field positions are also in ``rtl/corvus_pkg.sv``.

Time is counted in core clock cycles. Cycle *k* is the interval after rising
edge *k*. A register loaded at edge *k* presents its value in cycle *k*. A
valid/ready transfer happens in cycle *k* when valid and ready are both high
in that cycle, and it is sampled at edge *k+1*. req_valid and command_valid
may fall before a transfer. A sender replaces a change refused by a full
queue by a waiting release in this way.

1. Clocks and resets
====================

The design has two clocks and two resets.

=============  =========  ============================================
Port           Period     Use
=============  =========  ============================================
clk            1.176 ns   core logic, every port except the ring
ring_clk       10 ns      register ring node, asynchronous to clk
rst_n          n/a        core reset, active low, asynchronous input
ring_rst_n     n/a        ring reset, active low, asynchronous input
=============  =========  ============================================

Each reset is synchronised in its own domain by two flip-flops, passes
through a pipelined reset tree (one register in the top and one at each
partition's pin) and then acts synchronously. Each reset must be held
asserted for at least five cycles of its own clock. Its assertion closes every
port of its domain within five cycles of its own clock. After the release,
the top's ports (command, completion and AXI4) stay closed until the third
rising edge of clk and the partitions' ports until the fifth, and all of
them until the configuration has been delivered (section 1.1). No packet
reaches ring_in in the first five ring_clk cycles after ring_rst_n rises,
because the node drops a packet that arrives before it has left reset.
While a domain is in reset, every
port of that domain presents valid and ready low, so no port accepts a
transfer while the logic behind it is in reset.

1.1 Core reset alone
--------------------

A core reset clears the check caches, the hazard queues, the trackers, the
command queue, the completion queue, the credit counters and the
configuration copy of the core. The partners of the core ports are reset by
the same reset. The AXI4 memory delivers no response, and the slices return
no credit, for anything issued before the reset. After the release the slice
credit counters hold 16 each. The ring node is not affected. It sends the
whole configuration to the core again, and the request, verdict, command and
completion ports stay closed until that delivery has completed.

1.2 Ring reset alone
--------------------

A ring reset returns the ring registers to their reset values and drops any
packet in the node. The core keeps the configuration in force and goes on
serving requests. The reset values are sent to the core only by the next
write of a configuration register.

2. Top-level ports
==================

The ports of ``corvus_sf`` are listed below by interface. *p* is 0 to 3,
one port set per partition and slice. Every output is driven by a register,
and every input is registered before it is used, with these exceptions:
the asynchronous resets; the op field of command_data, on which
command_ready depends in the same cycle (section 5.2, step 3);
completion_ready and axi_arready, which select what their channel's output
register holds next; and ring_in_valid and ring_in_data, whose node field
is compared in the cycle that the packet passes through.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - clk, ring_clk
     - in
     - 1
     - clocks (section 1)
   * - rst_n, ring_rst_n
     - in
     - 1
     - resets (section 1)
   * - req\ *p*\ _valid, req\ *p*\ _ready
     - in, out
     - 1
     - request handshake
   * - req\ *p*\ _data
     - in
     - 96
     - request word (section 3)
   * - verdict\ *p*\ _valid, verdict\ *p*\ _ready
     - out, in
     - 1
     - verdict handshake
   * - verdict\ *p*\ _data
     - out
     - 32
     - verdict word (section 3)
   * - maint\ *p*\ _valid
     - out
     - 1
     - clean-invalidate to slice *p*, no ready
   * - maint\ *p*\ _data
     - out
     - 64
     - maintenance word (section 4)
   * - maint\ *p*\ _credit
     - in
     - 1
     - one credit returned in each cycle that it is high
   * - command_valid, command_ready
     - in, out
     - 1
     - world-change command handshake
   * - command_data
     - in
     - 128
     - command word (section 5)
   * - completion_valid, completion_ready
     - out, in
     - 1
     - completion handshake
   * - completion_data
     - out
     - 32
     - completion word (section 5)
   * - axi_arvalid, axi_arready
     - out, in
     - 1
     - AXI4 read address handshake
   * - axi_arid, axi_araddr
     - out
     - 4, 52
     - read ID and byte address
   * - axi_arlen, axi_arsize, axi_arburst
     - out
     - 8, 3, 2
     - always 0 (one beat), 4 (16 bytes), 1 (INCR)
   * - axi_rvalid, axi_rready
     - in, out
     - 1
     - AXI4 read data handshake
   * - axi_rid, axi_rdata, axi_rresp, axi_rlast
     - in
     - 4, 128, 2, 1
     - read ID, one table line, response, last beat
   * - ring_in_valid, ring_in_data
     - in
     - 1, 48
     - ring packet in (ring_clk)
   * - ring_out_valid, ring_out_data
     - out
     - 1, 48
     - ring packet out (ring_clk)
   * - ring_node_id
     - in
     - 4
     - this node's ring address, a strap
   * - scan_en, test_mode
     - in
     - 1
     - scan shift enable, test mode
   * - scan_in, scan_out
     - in, out
     - 10
     - chains 2p and 2p+1 run through u_part\ *p*, chain 8 through the
       top's core logic and chain 9 through the ring node

3. Requests and verdicts
========================

3.1 Formats
-----------

The request word is given below. Bits 95 to 80 are reserved and ignored.

=========  =======  ====================================================
Bits       Field    Meaning
=========  =======  ====================================================
51:0       pa       physical address
53:52      op       0 snoop, 1 clean-invalidate, 2 and 3 reserved
55:54      world    world of the access (0 non-secure, 1 secure,
                    2 realm, 3 root)
67:56      txn      transaction ID, returned in the verdict
79:68      source   requester ID, returned in the verdict
=========  =======  ====================================================

The verdict word is given below.

=========  =======  ====================================================
Bits       Field    Meaning
=========  =======  ====================================================
11:0       txn      the request's txn
23:12      source   the request's source
25:24      world    world of the granule
26         allow    1 when the access may proceed
27         tracker  1 when the world came from a world change in progress
28         fault    1 when the granule table could not be read
29         bypass   1 when the filter was disabled
31:30      op       the request's op
=========  =======  ====================================================

A request on port *p* must have PA[7:6] = *p*. The access is allowed when
its world equals the granule's world, or when it is the root world. With
the filter disabled (CONTROL.enable = 0) every request, in a tracker's range
too, gets allow = 1, bypass = 1 and the request's own world, without a
lookup. When the table line could not be read (an AXI4 response other than
OKAY) the verdict has fault = 1, allow = 0 and world 0, unless a tracker
covers the granule, which then gives its world with fault = 0.

3.2 Flow
--------

Each partition accepts one request per cycle. req_ready is low while the
core is in reset, until the configuration has been delivered after reset,
while the requests already accepted could fill the 16-entry hazard queue,
while the verdict output and its skid are full, and while its two-entry
input register is full, which happens when fill writes and repeated
lookups, which take the check cache's port first, hold it. A request that
hits in the check cache transfers its verdict no later than five edges after
its own transfer: a request transferred in cycle *r* has its verdict
transferred in cycle *r+5* or earlier, while verdict_ready is high and no
earlier request of its partition waits to repeat its lookup. A request that
misses waits in the hazard queue for its table line and then repeats the
lookup. A request to a line whose fill is outstanding waits for that fill
and starts no second read. A request in a tracker's range looks up the check
cache like any other, and on a miss it waits for its table line.

A partition holds at most 20 requests between their transfer and the
transfer of their verdicts: 16 that hold a hazard queue slot, from their
transfer until their verdict is formed, and 4 in the verdict stage, the
output register and its two-entry skid.

Verdicts leave in any order. The bench matches them by txn, and the home
node keeps txn values unique among the requests in flight on one partition.

From its lookup until its verdict transfers, a request's world, allow and
tracker fields are evaluated again in every cycle against every active
tracker, including one that became active after the lookup. So while
verdict_ready is low the verdict is held, but these fields may change
(section 6). This is a deliberate exception to the rule that held data is
stable, because a verdict must not leave with a world that a completed
clean-invalidate has made stale.

4. Maintenance issue
====================

Each slice port carries one clean-invalidate per cycle at most. It has no
ready. The top holds a counter of 16 credits per slice, spends one for each
clean-invalidate and regains one for each cycle in which maint\ *p*\ _credit
is high. A slice returns one credit for each clean-invalidate that it has
completed, in the order in which they were issued, and never more than it
was sent. A credit returned therefore means that the operation is complete,
not only received.

=========  =======  ====================================================
Bits       Field    Meaning
=========  =======  ====================================================
45:0       line     line address, PA[51:6]
47:46      op       1 clean-invalidate
51:48      tracker  tracker that issued it
63:52      zero
=========  =======  ====================================================

5. World changes
================

5.1 Commands and completions
----------------------------

The command word is given below. Bits 127 to 106 are reserved and ignored.

=========  ==========  =================================================
Bits       Field       Meaning
=========  ==========  =================================================
1:0        op          0 change, 1 release, 2 and 3 reserved
5:2        tracker     tracker to release (release only)
7:6        old_world   world of the range before the change
9:8        new_world   world of the range after the change
49:10      first       first granule of the range, PA[51:12], inclusive
89:50      last        last granule of the range, inclusive
105:90     tag         returned in the completions of this command
=========  ==========  =================================================

The completion word is given below. Bits 31 to 22 are zero.

=========  ==========  =================================================
Bits       Field       Meaning
=========  ==========  =================================================
1:0        kind        0 allocated, 1 done, 2 error
5:2        tracker     tracker allocated, released or named; for an
                       error, the command's tracker field
21:6       tag         tag of the change, or of the erroneous command
=========  ==========  =================================================

5.2 Phases of a change
----------------------

A world change goes through these steps.

1. Software sends a change command. It enters the 128-entry command queue.
   command_ready is high for a release while the core is configured and the
   completion queue has room (step 3), and for any other op only when, in
   addition, the command queue has a free entry, so it follows the op field
   in the same cycle.
2. The command at the head of the queue is allocated a tracker once a
   tracker is free and its range overlaps no allocated tracker's range.
   Commands behind it wait in order. The completion port reports
   *allocated* with the tracker number. From the cycle after that report
   transfers, every verdict for a granule in the range comes from the
   tracker, and none from a check cache.
3. Software writes the new world codes into the granule table, and then
   sends a release command naming the tracker, once the *allocated*
   completion has transferred. A release never enters the queue. It is
   accepted in any cycle in which the core is out of reset and configured
   and the completion queue has room for an error completion, even while
   the command queue is full, so a change waiting at the head of the queue
   never blocks a release. The room counts completions already decided
   and not yet queued (an error, an allocation or a retirement), so a
   release can wait a few cycles while completion_ready is high, and never
   more than 16.
4. The flush sequencer walks the range. For each slice *s* it issues a
   clean-invalidate for every line of the range with PA[7:6] = *s*, in
   rising address order, one per cycle while the slice has a credit,
   round-robin over the released trackers. The sequencer passes over a
   tracker whose next line in the slice is the last of a 64 KB block until
   the carry into the next block has been prepared for it, which each slice
   does for one tracker at a time.
5. When every line has been issued and every credit spent on the tracker's
   operations has returned, every check cache drops the lines that overlap
   the range, and fills in flight are marked (section 6.3). The tracker
   then retires, and the completion port reports *done*.

A release that names a tracker which is not allocated, or is already
released, is answered by an *error* completion with the release's tag. So is
a change whose first granule is above its last, or a reserved op. Neither
changes any state. Completions leave in the order in which they are
decided. An error is decided two cycles after its command transfers, and
an allocation or retirement four cycles after the decision, so an error
can pass an allocation or a retirement decided up to two cycles earlier.
While completion_ready is low, allocations and retirements wait.

A 2 MB change covers 32,768 lines, or 8,192 per slice. With slices that
return credits at full rate its last clean-invalidate leaves no later than
8,256 cycles after the release transfers.

6. Ordering rules
=================

6.1 Flush pointer
-----------------

Each tracker holds a flush pointer for each slice. It has 47 bits: the next
line to issue, PA[51:6], and a wrap bit above it, so that the pointer of a
range that ends at the top of the address space passes its last line
instead of wrapping to zero. At allocation the pointer of slice *s* is the
first line of the range with PA[7:6] = *s*. A line is *behind* the pointer
when its 47-bit value (wrap bit 0) is below the pointer, and *ahead*
otherwise.

A request for a granule in the range of an allocated tracker gets the
tracker's old world while its line is ahead of its slice's pointer, and the
new world once it is behind. At the ports this reads as follows. Let the
verdict transfer in cycle *v*, and let the clean-invalidate of the
request's line be presented on the maintenance port in cycle *m*. The
verdict carries the new world when *m* <= *v* + 1, and the old world
otherwise (including when it has not been issued yet). The verdict then has
tracker = 1.

6.2 Where requests meet
-----------------------

The outcome of each case in which two requests, or a request and an
internal event, meet on one address or resource is given below.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests to one line in one partition
     - Both are answered, in any order. The second waits for the first's
       fill and starts no second read.
   * - Requests of several partitions to one line
     - Each partition fills its own check cache. The line is read from
       memory once: a miss of a line whose read is in flight waits at the
       shared cache until that read has been installed, and is then
       answered from the installed copy. A read marked by a drop or clear
       (section 6.3) is not installed and holds no miss, so a miss after
       the drop reads the line again. Order is free.
   * - A request and a fill of its line
     - The request either hits on the new line or waits for the fill. It
       never reads a line that is half written.
   * - A request and a pointer update
     - Section 6.1.
   * - A verdict held by verdict_ready low while the pointer passes its line
     - The verdict changes to the new world before it transfers (section
       6.1).
   * - A held or in-flight verdict when its tracker retires
     - Every request that has looked up and not yet transferred gets the
       tracker's new world with tracker = 1, whatever its cache lookup
       read. Requests still waiting for a lookup repeat it after the
       drop.
   * - A fill and a drop or clear
     - A fill whose read was requested before the drop or clear is not
       installed and answers no request. The requests waiting for it
       repeat the lookup, and miss again if the line is not present.
   * - A fill with an AXI4 error
     - Not installed. Every request waiting for it gets a fault verdict,
       except one whose granule a tracker covers that retires before the
       request leaves the hazard queue: that request repeats its lookup
       after the drop. The next request to the line misses again.
   * - A change overlapping an allocated tracker
     - Waits at the head of the command queue until that tracker retires.
   * - A release behind a waiting change
     - Taken at once (section 5.2, step 3).
   * - A configuration write in mid-traffic
     - When the write changes enable or the table base, every check cache
       is cleared and fills in flight are not installed.
       Requests transferred after the ring's write response use the new
       configuration. Requests transferred before it may be answered under
       either.
   * - A request when the hazard queue could fill
     - req_ready is low until a slot is free.

6.3 Drops and clears
--------------------

A drop clears, in every check cache, every line that may hold a granule of
the retiring tracker's range. The L2 drops its lines, and marks its AXI4
reads in flight, before any partition drops, so that no partition can
refill a dropped line from an L2 copy of the old world. A clear, on a change of CONTROL.enable or of
the table base, empties every check cache. In both cases each fill whose
read was requested before the drop or clear is marked, and a marked fill is
not installed and answers no request. A line that the L2 is installing when
a drop of its sets or a clear arrives is left invalid. A drop of other sets
lets the install finish.

Each L1 drops the sets from the index of the range's first table line to
that of its last, every set for 256 lines or more. The L2 drops the groups
of eight sets that these lines span, every set when the range crosses a
32 MB boundary. A marked read may still be issued after the drop or clear,
at the table base then in force.

7. AXI4 read port
=================

The top reads one 128-bit table line per line missed, at byte address
TABLE_BASE + PA[51:18] x 16 (modulo 2^52), with ARLEN 0, ARSIZE 4 and ARBURST
INCR. Each read takes the whole table base in one cycle, so its address uses
the base from before or after a base write, never parts of both. Up to 16 reads are outstanding, each with its own ARID. Responses may
return in any order. RRESP other than OKAY, or a beat with RLAST low, makes
the line's verdicts fault. axi_rready may be held low while the fill path
is busy.
Granule *g* of a table line (PA[17:12] = *g*) has its world in bits
2g+1 to 2g. The memory's content for a granule may change only while a
tracker covers it (section 5.2, step 3).

8. Register ring
================

8.1 Packets
-----------

The ring is a chain of nodes on ring_clk. A node passes every packet from
ring_in to ring_out with one cycle of delay, except a request addressed to
it, which it replaces with its response. One master on the ring sends one
request at a time and waits for the response.

=========  =======  ====================================================
Bits       Field    Meaning
=========  =======  ====================================================
31:0       data     write data, or read data in a response
39:32      addr     register address
43:40      node     target node (ring_node_id)
45:44      op       1 read, 2 write, 3 response, 0 none
46         error    in a response: unknown register, or write to a
                    read-only one
47         zero
=========  =======  ====================================================

A response carries the request's node and addr fields. A read's response
carries the register value. A write's response carries the written data,
and to a configuration register it is sent only after the new configuration
has been delivered to the core, within ten ring cycles while the core is out
of reset. While it waits, the node passes no other packet (there is none,
with one request at a time). A read's response, and the response to a write
of a register other than CONTROL, TABLE_BASE_LO and TABLE_BASE_HI, leaves
ring_out three ring cycles after the request arrives.

8.2 Registers
-------------

The registers of one node are given below.

=======  ===============  ====  ==========  ===================================
Addr     Name             Acc   Reset       Fields
=======  ===============  ====  ==========  ===================================
0x00     ID               RO    43534601    constant
0x01     CONTROL          RW    0           bit 0 enable
0x02     TABLE_BASE_LO    RW    0           bits 31:4 table base [31:4],
                                            bits 3:0 read 0
0x03     TABLE_BASE_HI    RW    0           bits 19:0 table base [51:32]
0x04     STATUS           RO    see bit 0   bit 0 configuration delivered
                                            since the last core reset
=======  ===============  ====  ==========  ===================================

Bits that the table does not list read 0.

Any write to CONTROL, TABLE_BASE_LO or TABLE_BASE_HI sends the whole
configuration to the core by a synchronised handshake. The core clears every
check cache when the delivered enable or table base differs from its
current one.

9. Partition ports
==================

``corvus_part`` has the slice-side ports of the top without the index
(req_valid, verdict_data, maint_credit and so on), plus the ports below,
which face the top's spine. Every one is registered at the partition's
boundary. The tracker pointer bus carries the *next* value of each pointer:
the partition registers it at its pin on the same edge on which the top
loads its own pointer register, so the two are equal in every cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - tracker_load_valid, tracker_load_id
     - in
     - 1, 4
     - load a tracker's range into the local copy
   * - tracker_load_first, tracker_load_last
     - in
     - 40, 40
     - first and last granule, inclusive
   * - tracker_load_old, tracker_load_new
     - in
     - 2, 2
     - old and new world
   * - tracker_active
     - in
     - NUM_TRACKERS
     - tracker answers its range
   * - tracker_retire_valid, tracker_retire_id
     - in
     - 1, 4
     - drop the tracker's range and apply its new world to requests in
       flight
   * - tracker_pointer
     - in
     - 47 x NUM_TRACKERS
     - next value of this slice's pointer of each tracker (tracker *t* in
       bits 47t+46 to 47t)
   * - tracker_flush_valid, tracker_flush_data
     - in
     - 1, 64
     - clean-invalidate to forward to the maint port
   * - tracker_credit
     - out
     - 1
     - registered copy of maint_credit
   * - miss_valid, miss_line, miss_tag
     - out
     - 1, 34, 4
     - table line PA[51:18] to fetch, no ready (at most 16 outstanding)
   * - fill_valid, fill_tag, fill_data, fill_error
     - in
     - 1, 4, 128, 1
     - table line for miss_tag, or an error
   * - config_valid, config_enable, config_clear
     - in
     - 1
     - configured, filter enabled, clear every line
   * - scan_en, test_mode
     - in
     - 1
     - scan shift enable, test mode
   * - scan_in, scan_out
     - in, out
     - 2
     - scan chains

The fixed latencies between the two levels are given below.

===========================================  ==============================
Event                                        Latency
===========================================  ==============================
next value past a line on tracker_pointer    one cycle
to that line's tracker_flush at the pin
tracker_flush at the partition pin to maint  two cycles (pin register and
                                             maint register)
tracker_load to tracker_active rising        at least one cycle
tracker_active rising at the pin register    at least two cycles
to *allocated* on completion
tracker_retire to drop applied               within two cycles after the
                                             pin register
L2 drop to tracker_retire presented          no later than the partitions'
                                             drop
tracker_retire to *done* on completion       at least four cycles
===========================================  ==============================
