.. ============================================================================
.. integration.rst : hand-off views and chip integration rules
.. ============================================================================

==============================
Corvus-SF integration notes
==============================

Corvus-SF is delivered as one hard block, ``corvus_sf``, for each of the
chip's 16 home nodes. The block contains four placed instances of one
partition, ``corvus_part``, and sits between its home node and the home
node's four last-level cache slices. Ports, word formats and registers are
given in the Corvus-SF interface, and sizes, budgets and targets in the
Corvus-SF specification.


1. Hand-off views
=================

The views below are built by make from the routed database of each level
(``make signoff``, run records in runs/).

.. list-table::
   :header-rows: 1
   :widths: 18 16 12 54

   * - View
     - Level
     - Format
     - Notes
   * - Abstract
     - corvus_part
     - LEF
     - One abstract for all four instances, placed R0, MY, MX and R180.
       Signal pins on its own north and east edges, supply pins on M6.
   * - Layout
     - corvus_part
     - GDS
     - Includes the five macro instances.
   * - Layout
     - corvus_sf
     - GDS
     - The whole block, with the partitions' layout merged.
   * - Netlist
     - both
     - Verilog
     - After scan insertion and routing.
   * - Constraints
     - both
     - SDC
     - One file for each mode, func and shift.
   * - Timing model
     - both
     - Liberty
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
   * - Parasitics
     - both
     - SPEF
     - From the routed database.
   * - Kit setup script
     - kit
     - Bash
     - Builds the ASAP7 platform copy without fakeram_256x128, outside the
       repository.
   * - Register map
     - corvus_sf
     - text
     - Corvus-SF interface, section 8.2.

The macros have typical views only, derated by 10%, so every timing figure
that rests on them is an estimate.


2. Reset and configuration
==========================

Both resets are active low and asynchronous at the pins. How long each must
be held and when the ports close and open are given in the Corvus-SF
interface, section 1. Both clocks must run during reset, because every
flip-flop resets synchronously. The block is brought up in the steps below.

1. Start clk and ring_clk, and hold rst_n and ring_rst_n low for as long as
   the Corvus-SF interface, section 1, asks. Reset the AXI4 memory partner
   and the slices' maintenance ports with rst_n. At power-up, release rst_n
   only after ring_clk has made at least three rising edges with ring_rst_n
   low.
2. Release both resets, in either order. The ring node delivers its reset
   configuration to the core, with the filter disabled, and the core ports
   open once it has arrived. Until the filter is enabled, every request is
   allowed without a lookup and its verdict is marked as a bypass.
3. Over the ring, write TABLE_BASE_LO and TABLE_BASE_HI, and then write
   CONTROL with the enable bit set. Each write's response returns only
   after the core holds the new configuration.
4. Read STATUS and check that bit 0 is set. Requests transferred after the
   response to the CONTROL write are checked against the table.
5. World changes may then be sent on the command port.

A home node that must pass no unchecked traffic sends no request before
step 3 has completed. The table base is a multiple of 16 bytes, and the
table holds 16 bytes for every 256 KB of physical address.

2.1 Core reset alone
--------------------

The AXI4 memory partner and the slices' maintenance ports must be reset
with the core. After the release, the ring node delivers the configuration
again, and the core ports stay closed until it has arrived, which STATUS
bit 0 shows. The trackers and the command queue are cleared, so software
sends again every change that had not been reported done. A configuration
write to a node whose core is held in reset is answered only after the core
has left reset and taken the configuration, and the ring carries nothing
else meanwhile.

2.2 Ring reset alone
--------------------

The core keeps its configuration and serves requests, but the ring
registers read their reset values. Every configuration write sends the whole
configuration, with the reset values of the registers not yet written
(Corvus-SF interface, sections 1.2 and 8.2), so every order of the three
writes passes through enable 0 or another table base and clears the check
caches on the way. Before writing any configuration register, the home node
stops sending requests and waits for the verdicts of those in flight.
Software then writes TABLE_BASE_LO, TABLE_BASE_HI and CONTROL with the
values in force, and requests resume after the response to the last write.

2.3 Moving the table
--------------------

The two halves of the table base are delivered by separate writes, and
each write that changes the base clears every check cache. Requests
between the two writes would be checked against a base that mixes the old
and the new half, and requests in flight at a write may be answered under
either configuration (Corvus-SF interface, section 6.2). Before writing any
configuration register, the home node stops sending requests and waits for
the verdicts of those in flight. Software then writes TABLE_BASE_LO,
TABLE_BASE_HI and CONTROL with the new values, and requests resume after the
response to the last write.


3. Partner guarantees
=====================

The block relies on the guarantees below from its neighbours. A violation
gives wrong verdicts or lost credits and is not detected by the block.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Partner
     - Guarantee
     - Reference
   * - Home node
     - The txn of a request is unique among the requests in flight on the
       same partition.
     - Corvus-SF interface, section 3.2
   * - Slices
     - A slice returns one credit for each clean-invalidate, in the order
       of issue, and only once the operation has completed.
     - Corvus-SF interface, section 4
   * - Software
     - The granule table is written for a range only between the
       allocation of its tracker and the release command.
     - Corvus-SF interface, sections 5.2 and 7
   * - AXI4 memory and slices
     - Both are reset with the core reset and answer nothing that was
       issued before it.
     - Corvus-SF interface, section 1.1
   * - AXI4 memory
     - Every read gets one beat with RLAST set. Responses may return in any
       order.
     - Corvus-SF interface, section 7
   * - Ring master
     - One request is on the ring at a time.
     - Corvus-SF interface, section 8.1
   * - Chip
     - ring_node_id is strapped to a value that is unique among the home
       nodes.
     - Corvus-SF interface, section 2

A table line that cannot be read gives fault verdicts that refuse the
access. The table must therefore be backed for every address that the home
node can send.


4. Clock and power
==================

4.1 Clocks
----------

The core clock enters at the southwest corner of the block, where the
chip's clock mesh tap must land. The tree from there reaches every
flip-flop within 595 ps with a skew of at most 100 ps, so the home node's
registers that take the verdicts can sit on the same tap. The port budgets
(Corvus-SF specification, section 8) are counted from the mean arrival of
the clock at the block's registers. The chip balances the partner registers
of each interface to that arrival, and the partner logic keeps to the rest
of the cycle. The ring clock enters on the west edge and is asynchronous to
the core clock.

4.2 Power
---------

VDD and VSS are carried on M8 and M9, with a 1.8 um strap of each rail
every 8 um on both layers. The chip's grid feeds the M9 mesh at points on
a 40 um grid for each rail, which stand for the bumps, and the IR analysis
takes those points as ideal supplies. The VSS points start at the first
VSS strap crossing at least 10 um inside the die, and the VDD points sit
20 um east and north of them, each on a crossing of its own rail's M8 and
M9 straps. There are 56 for each rail, and sign-off reads them from
signoff/corvus_sf.sources.toml. The static IR drop of the
block is at most 3% per rail from the feed points, shared between the
levels (Corvus-SF specification, section 7.3). For that analysis each macro
is taken at 2.5 mW at full activity and the cells at the activity of the
workload run.


5. Scan
=======

The block has full scan in both clock domains. The scan ports are listed
in the Corvus-SF interface, section 2, and the chains below. The lengths
are those of the stitched netlists of the flow (flow/corvus_part/scan.tcl
and flow/corvus_sf/scan.tcl), which order each chain by location.

======  ========  ===============  ======================
Chains  Clock     Through          Flops
======  ========  ===============  ======================
0, 1    clk       u_part0          2,699 and 2,700
2, 3    clk       u_part1          2,699 and 2,700
4, 5    clk       u_part2          2,699 and 2,700
6, 7    clk       u_part3          2,699 and 2,700
8       clk       top core logic   7,790
9       ring_clk  ring node        208
======  ========  ===============  ======================

Chains 2\ *p* and 2\ *p*\ +1 run through u_part\ *p* on the partition's own
scan_in and scan_out. In shift mode scan_en is high and both clocks run at
100 MHz, and every port has a budget of 4.0 ns. While scan_en is high,
every clock gate is held open. test_mode is held high in test but no
logic reads it. Every flop is a scan flop with
only an inverted output, so a chain inverts once per flop: chains 0, 2, 4
and 6 return their input inverted, the others unchanged.

The chains are checked by a shift simulation of the final netlists (make
check-scan-shift-part and make check-scan-shift-top). It finds each chain in
the netlist itself, from a scan_in bit through buffers and the partitions'
own chains to the scan_out bit of the same index, and fails on a break, a
fork, a loop or a flop that is on no chain. It then holds scan_en and
test_mode high, runs both clocks at 100 MHz and shifts a pseudo-random
stream followed by a walking one through every chain at once. Each scan_out
bit is compared with the bit shifted in as many cycles earlier as the chain
has flops, inverted once per flop. The simulation has no cell delays, so it
checks connection and shift function, not timing.
