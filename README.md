# Corvus-SF

Corvus-SF is the granule-protection snoop and maintenance filter of one home
node of a confidential-compute server processor. It sits in front of the
home node's four last-level cache slices, checks every snoop and
clean-invalidate against the world of its 4 KB granule, and walks the
range of every world change with one clean-invalidate per slice per cycle.
It is built on ASAP7 with the new SRAM release at 850 MHz as four identical
hardened partitions (`corvus_part`) around a top (`corvus_sf`) with 25
SRAMs. The specification is in `doc/spec.rst`, the ports, registers and
ordering rules in `doc/interface.rst`.

<img src="runs/part_eco_01.png" width="320" alt="corvus_part routed: logic above five SRAMs on the south edge">

The picture is the routed partition (run part_eco_01): the logic over
the core, the tag and data SRAMs along the south edge, and the M5 and M6
power straps.

## Status

Neither level is **signed off** on the current RTL.

- RTL: commit c3aba0a repaired three faults of the top (an L2 install
  stopped by an unrelated drop left a way valid over old data; several
  partitions' misses of one line made one read each; a read queued
  across a table-base write could take its address from two bases), and
  commit 9205fe6 one of the partition (a request answered by a failed
  fill left with a fault after a tracker covering it had retired), each
  with a bench check that fails on the RTL before it. The bench passes at
  both levels on the RTL of commit 9205fe6 and the bench of commit
  30cfff5 (lock, design and bench checks of `signoff run`), and the
  four-state reset test passes.
- Partition (`corvus_part`), run top_route_06: routed with 0 router
  violations, but its whole `signoff` run fails slack (setup -3.6 ps at SS
  on six pin registers of inputs, hold -13.6 ps at FF on clear_reg) and
  clocks (75.0 ps clock slew at clear_reg, against 60). The ECO stage's
  move of three pin registers beside their drivers (commit 4b68778) mended
  clear_reg's setup (-36.2 ps before) but left its clock pin at the end of
  a long leaf wire.
- Top (`corvus_sf`), run top_route_06: laid out on the partition's early
  views. Global route left no overflow, setup +0.9 ps at SS after repair.
  The detailed route stops after its sixth iteration, before the
  router's stubborn-tiles iterations, which ran out of memory on this
  48 GB machine; it leaves 7 violations (M8 spacing to the supply straps
  and minimum step, one V7 cut, one M5 spacing to u_part0).
  Its ECO stage's route, restarted after a pin-access stop (DRT-1231),
  routed the whole top again and ended at iteration 6 with 254
  violations; the final stage reads setup +24.7 ps at SS and hold +4.5
  ps at FF in the flow. No sign-off, flat timing, top IR or scan shift
  was run on this RTL.
- The top figures in the table below, and runs make_signoff_02 and
  make_signoff_03, are of the top's RTL of commit f4f9ba9 and the
  partition's before commit 9205fe6. They no longer describe the current
  design and are kept as the last measured reference.

The ECO stages of both levels (`flow/corvus_part/eco.tcl`,
`flow/corvus_sf/eco.tcl`) are stages of the flow, not patches, and run
from `make signoff` on the current commit.

Every setup and hold figure of both levels, and the flat timing, rest on
SRAM macros that have a typical view only, derated by 10% (Corvus-SF
specification, section 3): they are estimates.

The bench's surviving mutants are explained one by one in
`doc/mutants.rst`.

### RTL freeze

The partition's RTL was frozen at commit f4f9ba9 and the top's at
937cd16. The partition's RTL changed after that freeze at commit 9205fe6,
for the fault named above, whose reason is given in its commit message;
both levels are frozen again at 9205fe6. From freeze on, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit message, and CI runs coverage as well as the bench and mutants.

## Targets and results

Each figure below names the run that made it. Slack is at SS (0.63 V,
100 C) with 5% OCV and the specification's uncertainty; hold is at FF.
Slack, hold and flat-timing figures are estimates (typical-only macro
views, derated by 10%). The figures of runs part_eco_01, make_signoff_02
and make_signoff_03 are of the RTL of commit f4f9ba9, before the repairs
of commits c3aba0a and 9205fe6; run top_route_06, on the current RTL,
did not reach sign-off at either level.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per cycle, each partition | at least 1.0 | 1.0 | bench workload, part_eco_01 sign-off |
| Hit latency | at most 5 edges | 4 | bench workload, part_eco_01 sign-off |
| 2 MB world change | at most 8,256 cycles | 8,197 | bench workload, part_eco_01 sign-off |
| Placed cells | about 114,000 | 146,312: 28,925 per partition and 30,612 top, routed | part_eco_01, make_signoff_02 and make_signoff_03 |
| Partition setup and hold, routed | met | +1.7 ps setup at SS, +4.1 ps hold at FF | part_eco_01 sign-off |
| Top setup and hold | met | +34.8 ps setup at SS, +2.4 ps hold at FF | make_signoff_02 and make_signoff_03 sign-off |
| Partition utilization | 54% at the routed stage | 54.2% | part_eco_01 sign-off |
| Top channels | at most 12 um | 12.000 um widest | make_signoff_02 and make_signoff_03, make check-targets-top |
| SLVT share, each level | at most 28% | 10.4% partition, 13.2% top, routed | part_eco_01, make_signoff_02 and make_signoff_03 |
| Insertion delay from the corner | at most 595 ps | 487.8 ps at SS, at fill_data_reg[19] | make_signoff_02 and make_signoff_03, make check-flat-timing |
| Skew over every flop | at most 100 ps | 84.3 ps at SS and 70.6 ps at FF through both levels | make_signoff_02 and make_signoff_03, make check-flat-timing |
| Setup and hold through both levels, flat | met | +34.8 ps setup at SS, +1.6 ps hold at FF | make_signoff_02 and make_signoff_03, make check-flat-timing |
| Static IR drop per rail | at most 3% | partition 0.32% VDD and 0.35% VSS, top 1.74% and 1.72%, 2.06% and 2.07% summed | part_eco_01, make_signoff_02 and make_signoff_03 sign-off |
| Coverage, lines and branches | at least 90% | partition 100% and 100%, top 99.82% and 99.75%, with the bench of commit ceaa204 on the RTL of commit 937cd16 | coverage runs of top_route_04 |
| Mutants | signoff's bars | partition 29 of 30 (control 19 of 20), top 29 of 30 (control 18 of 20), with the bench of commit ceaa204 on the RTL of commit 937cd16; survivors explained in `doc/mutants.rst` | mutants runs of top_route_04 |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS at every level is signed off. It also uses Yosys (with
read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, which the kit
setup script copies to `build/kit/asap7` without the withdrawn
fakeram_256x128. `make model` needs rumur (Debian package `rumur`).

## Use

The test command is

    make test

It runs, in two lanes, `signoff run --only lock,design,bench,coverage,mutants` at both
levels and the four-state reset test, and the flow of the partition through
placement with the floorplan check, its check on a spoiled floorplan, the
withdrawn-macro check, `signoff --early` on the placed partition and the
synthesized top. It ends with a count of passed and failed checks. CI runs
the same through `.ci/run`.

`make signoff` builds both levels from the RTL to GDS and views, runs
`signoff` whole at each level, and then the project's own checks. The top
is laid out up to its detailed route on the partition's early views
(abstract and timing views written from the partition's global-route
database), side by side with the partition's route and ECO; the top's ECO
and final stages read the partition's final views, and stop unless the
early abstract's size, pins and metal obstructions equal the final one's.
The own checks are the
four-state reset simulation, SLVT share, utilization, channel widths and
the IR sum (`check-targets-*`), flat timing with insertion and skew through
the hierarchy (`check-flat-timing`), and the scan shift simulation of every
chain (`check-scan-shift-*`), each with its run on a spoiled input. A miss
listed in `signoff/pending` counts as open. From a clean checkout, before
the early views, it took 3 hours 47 minutes on a 15-core machine (run
make_signoff_03), of which the partition's detailed route and ECO took 47
and 45 minutes on 8 threads. In run top_route_06 the partition's route
and ECO took 55 and 52 minutes beside the top's flow, and the top's
stages from synthesis to its routed database took 42 minutes of stage
time, not counting three routes lost for want of memory.

Memory binds on a 48 GB machine: the top's detailed route holds about
20 GB on 14 threads and the partition's ECO about 18 GB on 8, and the
router's stubborn-tiles iterations grew the top's route to 48 GB, which
is why the top's routes end before them.

Each of the top's stages runs at a fixed thread count (`flow/top.mk`),
since results repeat exactly only at a fixed count; the partition's run
at `FLOW_THREADS` (8).

Other entry points are `make model` (protocol models) and the stage
targets in `flow/flow.mk` (`part-*`) and `flow/top.mk` (`top-*`). Make
`build/` a link to a folder outside the checkout to keep results between
checkouts; every stage redoes only when the content of its inputs changes. A stage
that was stopped or failed before it finished runs again, since its
database is marked partial while it runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/common holds the SRAM, clock-gate and synchroniser wrappers |
| models/ | behavioural models of the two SRAM shapes |
| tb/ | the top-level testbench and its reference model |
| model/ | the Murphi protocol models |
| flow/ | the flow library (flow/lib), kit setup (flow/kit) and each level's scripts and constraints |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/ | the project's own checks |
| tests/ | inputs of the own checks: tests/cases for inputs written here |
| doc/ | specification, interface, constraints, models, review table and integration notes |
| runs/ | the table of runs and a record of each run that decided something |
