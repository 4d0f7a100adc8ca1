.. ============================================================================
.. spec.rst : Corvus-SF specification, floorplan and clocking
.. ============================================================================

=========================
Corvus-SF specification
=========================

Corvus-SF is the granule-protection filter of one home node of a
confidential-compute server processor. The chip has 16 home nodes, and each
places one Corvus-SF in front of its four last-level cache slices. Every
snoop and clean-invalidate that the home node sends to a slice is checked
against the world that owns the 4 KB granule of its 52-bit physical address,
and the filter answers with a verdict that allows or refuses it. When
software moves a range of granules to another world, Corvus-SF cleans and
invalidates the range in the slices and answers for the range while it does
so.

The block is built on ASAP7 with the new SRAM release and runs at 850 MHz
(1.176 ns). It consists of four identical hardened partitions
(``corvus_part``, instances u_part0 to u_part3), one for each slice, and a
top (``corvus_sf``) that holds the shared logic. It is estimated at about
114,000 placed cells and contains 25 SRAM macros. Ports, word formats,
registers and ordering rules are given in the Corvus-SF interface and are
not repeated here. Sizes and margins in sections 5 to 7 are derived from
the estimates, and a figure from a run names the run. Figures that rest on
the typical-only macro views are estimates.


1. Function
===========

1.1 Granule table and worlds
----------------------------

Each 4 KB granule belongs to one of four worlds: non-secure, secure, realm
and root. The world of every granule is kept in a granule table in memory,
2 bits per granule. One 128-bit table line holds the worlds of 64
consecutive granules and so covers 256 KB. The line of an address is found
from the table base and PA[51:18] (Corvus-SF interface, section 7). An
access is allowed when its own world equals the world of its granule, or
when it comes from the root world. The world codes and the verdict fields
are given in the Corvus-SF interface, section 3.1.

1.2 Check caches
----------------

Table lines are cached at two levels. Each partition holds a first-level
check cache (L1) for its slice, and the top holds one second-level check
cache (L2) that the four partitions share. Their organisation is given
below.

==================  ======================  ======================
Property            L1, in each partition   L2, in the top
==================  ======================  ======================
Ways                2                       2
Sets                256                     256
Line                128 bits, 64 granules   64 bits, 32 granules
Index               PA[25:18]               PA[24:17]
Tag                 PA[51:26]               PA[51:25]
Reach               128 MB                  64 MB
Tags                one 256x64 macro        one 256x64 macro
Data                four 256x64 macros      two 256x64 macros
Valid and LRU bits  flip-flops              flip-flops
==================  ======================  ======================

Slices interleave on 64-byte lines (slice = PA[7:6]), so every partition
sees requests to every granule, and the four L1 caches tend to hold the same
table lines. The L2 serves those four misses with a single memory read,
which is why it can be smaller than an L1. An L1 line with PA[24:18] = *j*
is made of the two L2 lines in sets 2\ *j* and 2\ *j*\ +1, so an L1 fill
from the L2 takes two L2 lookups.

Tags sit in a single-port macro that is written only when a line is filled
or dropped. Valid and LRU bits are flip-flops, so a hit writes no macro, and
a reset or a clear empties a cache in one cycle.

A lookup that misses in an L1 sends the table line number to the top. The
L2 answers when it holds both halves of the line. Otherwise the top reads
the line over the AXI4 port, installs both halves in the L2 and returns the
line to the partition. Up to 16 reads are outstanding, and a line is read
once: a miss of a line whose read is in flight waits at the L2 until the
line has been installed, and is then answered from it. A line that returns
with an error is installed nowhere, and the requests waiting for it get a
fault verdict. A drop of the sets of a line that is being installed, or a
clear, leaves the line invalid; any other drop lets the install finish.

1.3 Trackers and the flush walk
-------------------------------

A tracker covers one world change in progress. It holds the first and last
granule of the range as inclusive 40-bit granule numbers (PA[51:12]), the
old and the new world, and one flush pointer for each slice. Inclusive
limits allow a range to end on the last granule of the address space. A
pointer names the next line to clean in its slice (PA[51:6]) and carries a
wrap bit above it, so that it can pass the last line of the address space
(Corvus-SF interface, section 6.1).

While a tracker is allocated, every request for a granule in its range
takes its world from the tracker and none from a check cache. The tracker
gives the old world while the request's line is ahead of the slice's
pointer and the new world once the line is behind it. The exact rule at the
ports is given in the Corvus-SF interface, section 6.1.

The flush sequencer in the top walks the ranges of released trackers. For
each slice it issues at most one clean-invalidate per cycle, taking the
released trackers in round-robin order, and only while the slice holds a
credit, and passes over a tracker at the end of a 64 KB block until the
carry into the next block has been prepared (Corvus-SF interface, section
5.2, step 4). Each slice starts with 16 credits and returns one for each
clean-invalidate that it has completed. A pointer moves only when its
clean-invalidate is issued, so it never runs ahead of the work sent to the
slice.

A 2 MB range holds 32,768 lines, or 8,192 in each slice, so its walk takes
about 8,192 cycles when credits return at full rate. Full rate needs each
credit back at the top within 16 cycles of its issue, because 16 credits
are in flight per slice.

1.4 World changes
-----------------

A world change is made in two phases, so that the table write cannot race
with the filter. The steps are summarised below, and their exact outcomes
are given in the Corvus-SF interface, section 5.2.

1. A change command names the range and the old and new worlds. It waits in
   the 128-entry command queue until a tracker is free and no allocated
   tracker overlaps its range. The allocation is reported on the completion
   port, and from then on the tracker answers for the range.
2. Software writes the new worlds into the granule table and then sends a
   release command naming the tracker. A release never enters the command
   queue, so a change waiting at its head cannot block it.
3. The flush sequencer walks the range in every slice.
4. When every line has been issued and every credit has returned, each L1
   and the L2 drop the lines that overlap the range, and fills in flight are
   marked so that they are not installed. The tracker then retires, every
   request in flight in the range takes the new world, and the completion
   port reports the change done.

As many changes can be in progress as there are trackers (section 10).

1.5 Configuration
-----------------

The filter is configured over a register ring on its own 100 MHz clock. The
ring node holds the enable bit and the table base and delivers them to the
core logic by a synchronised handshake. A change of either value empties
every check cache, and fills in flight at that moment are not installed.
After a core reset the node delivers the configuration again, and the core
ports stay closed until it has arrived. With the filter disabled, every
request is allowed without a lookup and its verdict is marked as a bypass.
The registers are given in the Corvus-SF interface, section 8.


2. Units and pipeline
=====================

2.1 Partition
-------------

Each partition serves one slice and contains the units listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Contents and function
   * - Request intake
     - Input register and the 16-entry hazard queue. The queue holds
       requests that missed and requests to a line whose fill is
       outstanding.
   * - Check cache (L1)
     - One 256x64 tag macro for both ways, four 256x64 data macros, and the
       valid and LRU flip-flops.
   * - Tracker compare
     - A local copy of the range and worlds of every tracker, loaded one
       cycle before the tracker becomes active, and a pin register for each
       tracker's pointer in this slice. Each tracker needs two 40-bit range
       compares and one 47-bit pointer compare.
   * - Verdict
     - World extract, permission check, merge with the tracker result, and
       the output register with a two-entry skid.
   * - Maintenance issue
     - Two registers from the top's flush sequencer to the maintenance port.
       The path never stalls. Returned credits are registered and sent back
       to the top.
   * - Miss and fill
     - Line requests to the L2 and the fills that answer them, with up to
       16 outstanding.

2.2 Hit pipeline
----------------

A lookup passes through four stages, each ending in a register. The table
gives the edge at which each stage's register is loaded for a request that
transfers in cycle *r*.

=====  ======  =============================================================
Stage  Loaded  Work
=====  ======  =============================================================
I      r+1     input register
A      r+2     hazard check, tracker compare, macro address and enable
L      r+3     macro read, tag compare, way select
V      r+4     world extract, permission check, merge with the tracker result
=====  ======  =============================================================

The verdict is presented in cycle *r*\ +4 and transfers in that cycle while
verdict_ready is high. A fill write ahead of the request, which takes the
check cache's port first (section 2.3), makes it *r*\ +5, the bound of the
Corvus-SF interface, section 3.2. That leaves no spare cycle, so no stage
can be added, and the rebanked data ways must fit the L stage as it
stands.

The two banks of a way hold granules 0 to 31 and 32 to 63 of the line. They
receive the same address and enable and are read in the same cycle, so
their outputs together form the 128-bit line without added logic. The L
stage is the tightest. The macro's clock-to-output is 0.218 ns in its
typical view, or 0.240 ns with the 10% derate. After the 35 ps setup
uncertainty and the setup of the L register, about 0.85 ns remain for the
tag compare of both ways, the hit decision and the way select. That is
about 12 to 14 gate levels at the slow corner (estimate).

The tracker result from stage A is evaluated again for the verdict register
and for each skid entry in every cycle until the verdict transfers. A held
verdict must follow a pointer that passes its line and a tracker that
retires while it waits.

2.3 Request intake and hazard queue
-----------------------------------

Each accepted request reserves one of the 16 hazard queue slots, and
req_ready is high only while a slot is unreserved. A request that hits
gives its reservation back when it enters stage V, and a request that
misses uses it. A miss found in stage L therefore always has a slot, even
when every request accepted on successive cycles misses.

Stage A issues a lookup only when the verdict register and its skid can
take the result even if no verdict leaves meanwhile, so stages A and L
never stall and the macro output is always captured in the cycle in which
it is valid. While verdict_ready is low, issue stops once the skid is full,
the input register fills, and req_ready falls.

A request to a line whose fill is outstanding joins the queue and starts no
second read. When a fill has been written, the requests waiting for it
repeat their lookup. A fill with an error marks its waiting requests for a
fault verdict, but a retirement whose range covers such a request, before
it leaves the queue, makes it repeat its lookup instead, since that fill
was read before the drop. The tag and data macros are single-port. A fill write
takes the port first, then a repeated lookup, then the request at the head
of the two-entry input register, and req_ready falls only when that
register pair is full. The rate of one lookup per cycle therefore holds
while requests hit.

2.4 Top
-------

The top contains the units listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Contents and function
   * - Command queue
     - 128 change commands of 128 bits in two 128x64 macros. One command is
       accepted per cycle while the queue is not full. Releases do not enter
       it.
   * - Tracker table
     - NUM_TRACKERS entries, the overlap check of the command at the head
       of the queue, allocation, and retirement after the drop.
   * - Flush sequencer
     - For each slice, a 16-credit counter, the pointer registers of every
       tracker for that slice and their next-pointer logic, and a
       round-robin choice among released trackers.
   * - L2 check cache
     - One 256x64 tag macro, one 256x64 data macro per way, and the valid
       and LRU flip-flops. One lookup per cycle, shared among the four
       partitions' misses by arbitration.
   * - AXI4 read master
     - One 128-bit beat per table line, up to 16 reads outstanding with a
       4-bit ID.
   * - Completion queue
     - Allocations, retirements and errors, reported in the order of the
       events.
   * - Register ring node
     - Runs on ring_clk. Holds the configuration registers and delivers
       them to the core by a synchronised handshake.
   * - Resets
     - One synchroniser for each domain and a pipelined reset tree to the
       partitions.


3. Memories
===========

The design contains 25 macros of two shapes from the new release, as listed
below.

==========================  ===============  =====  ============  ==========
Group                       Shape            Count  Size (um)     Area (um2)
==========================  ===============  =====  ============  ==========
L1 tags, 1 per partition    fakeram_256x64       4  16.72 x 42.0       2,809
L1 data, 4 per partition    fakeram_256x64      16  16.72 x 42.0      11,236
L2 tags                     fakeram_256x64       1  16.72 x 42.0         702
L2 data, 1 per way          fakeram_256x64       2  16.72 x 42.0       1,404
Command queue               fakeram7_128x64      2  16.72 x 21.6         722
Total                                           25                    16,874
==========================  ===============  =====  ============  ==========

The L1 data ways were first planned on the 256x128 macro, which the new
release withdraws. Each of the two ways is now built from two 256x64 banks
of the same depth that are read in the same cycle. A way keeps its capacity
of 32 Kbit, its read latency of one cycle and its rate of one line per
cycle. The kit setup script builds the platform copy without
fakeram_256x128, so that any instance of it fails.

Every macro is used through its wrapper (``corvus_sram_256x64`` or
``corvus_sram_128x64``). The kit gives both shapes a typical view only
(0.7 V, 25 C), so their timing is derated by 10%, and every figure that
rests on them is an estimate. The kit has no behavioural model of
fakeram7_128x64, so the project supplies one. Both models read before they
write and leave the output undefined after an idle cycle. The pins of both
shapes are on the left edge on M4. The macros are placed upright (R0 or MY)
with their pins toward the logic. For IR analysis each macro is taken at
2.5 mW at full activity.


4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The design has two clocks, given below with their periods in each mode.

=====  ========  ========  =====  ======================================
Clock  Port      func      shift  Entry
=====  ========  ========  =====  ======================================
Core   clk       1.176 ns  10 ns  southwest corner of the die
Ring   ring_clk  10 ns     10 ns  west edge, asynchronous to clk
=====  ========  ========  =====  ======================================

The two domains meet only at the configuration handshake of the ring node.
Its request and acknowledge pass through two-flop synchronisers
(``corvus_sync``), and those crossings are bounded to one core period. No
port runs on a divided clock. Clock gates are ICGx1 cells behind
``corvus_clock_gate``, and their test enable is driven by scan_en alone.
test_mode is read by no logic (Corvus-SF integration notes, section 5).

4.2 Resets
----------

Each clock has its own reset, active low and asynchronous at its pin, as
listed below.

==========  ========  ====================================================
Reset       Domain    Distribution
==========  ========  ====================================================
rst_n       clk       two-flop synchroniser in the top, then a pipelined
                      tree to the top's logic and to each partition's rst_n
ring_rst_n  ring_clk  two-flop synchroniser in the ring node
==========  ========  ====================================================

Every flip-flop resets synchronously, because the ASAP7 scan flip-flops
have no asynchronous reset. A partition therefore receives a reset that is
already synchronous to clk. What a reset of one domain alone does is given
in the Corvus-SF interface, section 1.

4.3 Modes and scan
------------------

The design has a functional mode (func) and a scan shift mode (shift), as
given below.

=====  =======  ========  =======  ======================================
Mode   clk      ring_clk  scan_en  Port budgets
=====  =======  ========  =======  ======================================
func   850 MHz  100 MHz   0        by interface (section 8)
shift  100 MHz  100 MHz   1        4.0 ns on every port
=====  =======  ========  =======  ======================================

Both levels have full scan. Scan flip-flops are swapped in and the chains
are stitched by the flow after synthesis. The top has ten chains, two
through each partition, one through the top's core logic and one through
the ring node, so that no chain crosses between the clocks. The chains are
listed in the Corvus-SF integration notes, section 5.


5. Floorplan
============

5.1 Partition size
------------------

The partition is sized from its cell estimate and its five macros at the
54% utilisation of the targets. Utilisation counts the standard cells with
their taps and the macros, over the core area. The average cell area is an
assumption. It stands for a mix in which about one cell in five is a scan
flip-flop (0.36 um2) and the rest average 0.09 um2.

=======================================  ============
Item                                     Value
=======================================  ============
Placed cells (estimate)                  25,000
Average cell area, taps included         0.145 um2
Standard cell area                       3,625 um2
Macro area, 5 x 702.24 um2               3,511 um2
Total                                    7,136 um2
Utilisation                              54%
Core area                                13,215 um2
Side of a square core                    115 um
=======================================  ============

The partition is therefore about 115 um square. The first placement sets
its final size. The synthesized cells took 4,160 um2 rather than 3,625 um2,
so the flow sized the core at 125.28 um square for 54% at the routed stage
(run part_place_01), and the top was placed around partitions of 127.44 um
(run top_place_01).

5.2 Partition placement and pins
--------------------------------

The partitions form a 2x2 array. One abstract serves all four, placed in
the orientations below, so that the partition's own north edge faces the
die's north or south edge and its own east edge faces the vertical arm of
the spine.

========  =========  ===========  ===============  ===============
Instance  Position   Orientation  Own north faces  Own east faces
========  =========  ===========  ===============  ===============
u_part0   northwest  R0           north            east
u_part1   northeast  MY           north            west
u_part2   southwest  MX           south            east
u_part3   southeast  R180         south            west
========  =========  ===========  ===============  ===============

The partition has pins on two of its own edges, counted below for eight
trackers, the planned count before the first synthesis (section 10). Its own west edge meets the die edge and its own south edge meets
the horizontal arm, and neither carries pins. The five macros sit along
those two edges, upright in the partition's frame, with their pins toward
the logic.

========  ==========================================  ====  ================
Own edge  Ports                                       Pins  Track use
========  ==========================================  ====  ================
North     request, verdict, maintenance issue          198  8% of M5
East      tracker, miss, fill, configuration, scan,    728  17% of M4 and M6
          clock, reset
========  ==========================================  ====  ================

Each tracker adds 48 pins to the east edge, its active bit and its 47-bit
pointer, so twelve trackers need 920 pins there (22% of M4 and M6). The
clock pin is at the middle of the east edge.

5.3 Die and spine
-----------------

The top's logic and macros lie on a cross-shaped spine between the
partitions, and every channel is at most 12 um wide. The die size follows
from the partition size and the channels, as added up below.

================================================  ==========  ===========
Item                                              Width (um)  Height (um)
================================================  ==========  ===========
Two partitions                                    230         230
Vertical arm, a 16.72 um macro and two channels   41
Horizontal arm, one channel                                   12
Edge channels, two                                24          24
Die                                               295         266
================================================  ==========  ===========

The die is therefore about 295 x 266 um, or 78,470 um2. Around the larger
partitions of the first placement it came out at 319.52 x 290.52 um, with
the same channels (run top_place_01). The spine and edge
channels cover 25,570 um2. The five top macros take 2,829 um2 of that, and
the 14,000 top cells about 2,030 um2 at the same average cell area.

The vertical arm holds the five top macros in one column. One L2 macro sits
just north of the crossing and two just south of it, and the two command
queue macros sit at the north end. Each half of the arm is 115 um long, and
the north half uses 85 um and the south half 84 um. Tracker allocation, the
overlap check and the L2 arbitration sit at the crossing. Each slice's
pointer registers and next-pointer logic sit in the channel beside that
partition's east edge, so the four next-pointer paths are short and alike.

The AXI4, command, completion, ring and scan ports sit on the west edge,
and the clock enters at the southwest corner. The slice ports of u_part0
and u_part1 sit on the north edge and those of u_part2 and u_part3 on the
south edge, each across the edge channel from its partition's own north
edge.

The buses from the west edge are split between two channels, as estimated
below. A 12 um channel has 250 M4 and 187 M6 tracks, 437 in all. The table
base is added to the line number at the west end, beside the AXI4 pins and
the ring node, so only the line number crosses the arm. The completion
queue sits with the command queue at the north end.

.. list-table::
   :header-rows: 1
   :widths: 20 50 12 18

   * - Channel
     - Buses
     - Wires
     - Track use
   * - Horizontal arm
     - AXI4 read data channel (137), AXI4 read address channel with the
       table line number (40), configuration to the core (3)
     - 180
     - 41%
   * - North edge channel
     - command (130), completion (34)
     - 164
     - 38%

With the full 52-bit address, the completion bus and the whole
configuration on the horizontal arm, it would carry about 280 wires, or 64%
of its tracks, beside the logic at its west end.

5.4 Routing layers and power grid
---------------------------------

The routing layers and the power grid of each level are given below.

===========  =============  ======================================  =======
Level        Signal layers  Power                                   Supply
===========  =============  ======================================  =======
corvus_part  M1 to M6       M1 and M2 rails, M5 and M6 straps       M6 pins
corvus_sf    M1 to M7       M8 and M9 mesh, M7 grid over the        M9 feed
                            partitions                              points
===========  =============  ======================================  =======

The top reaches each partition's M6 supply pins through M7 by a grid over
the partition. The M9 mesh is fed at points on a 40 um grid for each rail,
which stand for the bumps. The static IR drop is shared between the levels
as given in section 7.3.


6. Clock tree
=============

The core clock enters at the southwest corner of the die, where the chip's
clock mesh tap lands. A trunk on M6 and M7 carries it to the crossing of
the spine, about 280 um of route. From the crossing a balanced split
reaches the clock pin of each partition at the middle of its east edge. The
four branches are of equal length, about 84 um, because the pins lie
symmetrically about the crossing. The top's own register tree has its root
near the crossing, and a second trunk along the same path feeds it from
the corner, so that the routed feed does not run round a partition. The
top's own registers are balanced to the partitions' registers.

The insertion from the corner to any flip-flop is at most 595 ps, and the
skew over all flip-flops is at most 100 ps, so that the verdicts meet the
home node's registers on the same tap. The northeast partition lies across
the die from the entry, but with the split at the crossing its branch is as
long as the other three, so the insertion cap binds on the shared trunk and
not on one partition. The shares of each level are derived in section 7.2.

The ring clock enters on the west edge and feeds only the ring node.


7. Budgets between the levels
=============================

Six budgets are shared between the partition and the top. The table gives
each level's share.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Budget
     - Top
     - Partition
     - Total
   * - Next pointer, top register to partition pin register
     - 0.90 ns to the pin
     - 0.12 ns from the pin
     - 1.176 ns
   * - Clock insertion from the corner
     - 300 ps to the pin
     - 250 ps pin to flip-flop
     - 595 ps
   * - Clock skew over every flip-flop
     - 60 ps
     - 40 ps
     - 100 ps
   * - Static IR drop per rail
     - 2%
     - 1%
     - 3%
   * - SLVT share of cells
     - 28%
     - 28%
     - 28%
   * - Placed cells without taps, fill and decap (estimate)
     - 14,000
     - 25,000 each
     - 114,000

7.1 Next pointer
----------------

Every partition must see a pointer update in the next cycle. The top
therefore sends the next value of each pointer, and the partition loads it
into a register at its pin on the same edge on which the top loads its own
pointer register. The two registers then hold the same value in every
cycle, and the range compare has the whole cycle inside the partition.

The path from the top's registers to the partition's pin register gets
0.90 ns in the top and 0.12 ns in the partition, which leaves 0.156 ns of
the cycle. The setup uncertainty takes 35 ps and 5% OCV on the 1.02 ns path
about 51 ps. About 70 ps then remain for the skew between the launching and
the capturing register. That is less than the 100 ps allowed over all
flip-flops, so the clock tree must hold this pair of registers within 70
ps.

7.2 Clock insertion and skew
----------------------------

The top's share runs from the corner to each partition's clock pin, and the
partition's share from its pin to its flip-flops. The shares add to 550 ps,
which leaves 45 ps of the 595 ps cap as margin. The skew shares add to the
100 ps limit. A partition's 40 ps is checked on the partition alone. The
top's 60 ps covers the spread of insertion to the four clock pins and to
the top's own registers. Both are checked through the hierarchy by the
project's own script, because the sign-off command counts only the
registers of one level.

7.3 Static IR drop
------------------

The drops of the two levels add, so the 3% per rail is shared out. The top
gets 2% because its M7 to M9 grid carries the current of all four
partitions across the die. A partition's 1% covers its own grid over 115
um. At the nominal 0.7 V the shares are 14 mV and 7 mV.

7.4 SLVT share
--------------

Each level keeps SLVT cells at or below 28% of its own cells, so the block
as a whole is within 28% as well. LVT cells are not restricted.

7.5 Cell estimates
------------------

Four partitions of 25,000 cells and a top of 14,000 give 114,000 placed
cells. The estimates count placed cells without taps, fill and decap, so
that they can be compared with the first placement. Synthesis gives fewer,
because placement adds hold buffers at the macros, port buffers, clock
buffers and repair buffers. These come to an estimated 15,000 cells over
the block.


8. Targets
==========

The targets are listed below with the check that measures each one. The
measured figures are in the README and the run records.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Target
     - Limit
     - Checked by
   * - Setup
     - SS, 0.63 V, 100 C, with 5% OCV
     - sign-off timing
   * - Hold
     - SS, and FF at 0.77 V, 0 C
     - sign-off timing
   * - Setup and hold uncertainty
     - 35 ps and 8 ps
     - sign-off timing
   * - Input delay, requests and commands
     - 470 ps
     - sign-off port budgets
   * - Input delay, AXI4 read
     - 590 ps
     - sign-off port budgets
   * - Output delay, verdicts
     - 530 ps
     - sign-off port budgets
   * - Output delay, maintenance issue
     - 645 ps
     - sign-off port budgets
   * - Output delay, completions
     - 470 ps
     - sign-off port budgets
   * - Ring ports
     - 4 ns
     - sign-off port budgets
   * - Every port in shift mode
     - 4 ns
     - sign-off port budgets
   * - Clock insertion, corner to any flip-flop
     - at most 595 ps
     - project script, through the hierarchy
   * - Clock skew over every flip-flop
     - at most 100 ps
     - project script, through the hierarchy
   * - SLVT share
     - at most 28% of cells at each level
     - project script
   * - Partition utilisation
     - 54%
     - project script
   * - Top channel width
     - at most 12 um
     - project script
   * - Static IR drop
     - at most 3% per rail, shared as in section 7.3
     - sign-off IR at each level

The budget of an interface holds for every signal of it in both
directions, because the partner logic sits at the same distance. Budgets
count from the mean arrival of the clock at the block's registers. Port
drivers are taken as BUFx4_ASAP7_75t_R and loads as 5 fF. The time left
inside the die for each interface follows from the period, the budget and
the setup uncertainty, as given below.

==============================  ==========  ================
Interface                       Budget      Inside the die
==============================  ==========  ================
Request, command, completion    0.470 ns    0.671 ns
AXI4 read                       0.590 ns    0.551 ns
Verdict                         0.530 ns    0.611 ns
Maintenance issue               0.645 ns    0.496 ns
command_data to command_ready   2 x 0.470   0.201 ns
Ring                            4.0 ns      5.965 ns
==============================  ==========  ================

The slice ports cross only the edge channel between the die pin and the
partition pin, and every partition port is registered at its boundary, so
nearly all of this time belongs to the partition. The maintenance output
has the least. command_ready follows the op field of command_data in the
same cycle (Corvus-SF interface, section 5.2), so that path has only
0.201 ns inside the die, and its logic sits beside the west-edge pins.


9. Throughput and latency
=========================

The workload run of the top-level testbench (+test=workload) prints the
three figures below. The sign-off command reads them as
bench_lookups_per_cycle, bench_hit_latency_cycles and
bench_world_change_cycles.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Line
     - Meaning
     - Bound
   * - FIGURE lookups_per_cycle
     - Requests accepted per cycle over a window of at least 2,000 cycles
       in which every request hits, the least of the four partitions.
     - at least 1.0
   * - FIGURE hit_latency_cycles
     - The largest *v* - *r* over hits, where the request transfers in
       cycle *r* and its verdict in cycle *v* with verdict_ready high.
     - at most 5
   * - FIGURE world_change_cycles
     - Cycles from the transfer of a 2 MB change's release command to the
       cycle in which its last clean-invalidate is presented on a
       maintenance port, with slices returning credits at full rate.
     - at most 8,256

One lookup per cycle follows from reading each macro once per lookup and
writing it only on fills and drops (section 2.3). The four-stage pipeline
of section 2.2 presents a hit's verdict at *v* - *r* = 4, and at 5 when a
fill write takes the check cache's port ahead of it, which is the rule of
the Corvus-SF interface, section 3.2, and the bound on the figure. The change bound is the 8,192 cycles of the walk (section 1.3) with
an allowance of 64 cycles for the start of the walk and the issue path
through the partition.


10. Tracker count
=================

NUM_TRACKERS sets how many world changes can be in progress at once. Eight
are planned, and any count from four to twelve is accepted. The count moves
the size of both levels more than any other parameter. Each tracker adds a
range, two worlds and four 47-bit pointers with their next-pointer logic to
the top. It adds a local copy of the range, a 47-bit pin register and three
compares to each partition, with the pointer compare repeated for the held
verdicts.

The count is fixed at the first synthesis from the synthesized cell counts
plus the cells that placement adds (section 7.5), so that both levels come
out near their estimates. It is checked at the first placement. The tracker
number fields are 4 bits wide, so any count up to 16 can be addressed.

The first synthesis gave 598 cells a tracker in each partition and 1,543 in
the top, 3,932 in the whole design. With eight trackers the design
synthesized to 136,073 cells, and with four to 120,344 (run num_trackers).
Four is therefore the count that comes nearest to 114,000 placed cells, and
NUM_TRACKERS is set to 4. The design still lies above the estimate, because
the top's own logic is about 24,000 cells against 14,000.
