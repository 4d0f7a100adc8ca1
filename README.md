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

The top's RTL changed after the last sign-off of both levels, so the top
is **not signed off** on its current RTL.

- Partition (`corvus_part`): RTL unchanged since commit f4f9ba9. Rebuilt
  from an empty results folder in run top_route_04 and **SIGNOFF PASS**
  in its whole `signoff` run, with the figures of runs part_eco_01 and
  make_signoff_03.
- Top (`corvus_sf`): commit c3aba0a repaired three faults of the top's
  RTL (an L2 install stopped by an unrelated drop left a way valid over
  old data; several partitions' misses of one line made one read each; a
  read queued across a table-base write could take its address from two
  bases), each with a bench check that fails on the RTL before it.
  Commit 670a4a9 took the new line compare off the read entries' clock
  gates, a -12.3 ps setup path at global route. The bench, coverage and
  mutants pass at both levels on the RTL of commit 937cd16 (bench of
  commit ceaa204). In run top_route_04 the top's detailed route did
  not converge (1,667 violations after ten passes). Commit 25e60cf holds
  the west arm to 70% of its area in global placement, feeds the register
  tree by a trunk of its own, and opens M8 to signals and clocks; in run
  top_route_05 the global route left no overflow (setup -1.9 ps at SS
  after repair) and the detailed route reached 7 violations, where it
  stood for seven passes, unfinished. No routed database, GDS, sign-off,
  flat timing, IR or scan-shift result exists yet for the top on this
  RTL; these stay open. Clock insertion at global route (top flops up to
  630.5 ps at SS with the port's driving cell) is close to the limit.
- The top figures in the table below, and runs make_signoff_02 and
  make_signoff_03, are of the top's earlier RTL (commit f4f9ba9). They no
  longer describe the current design and are kept as the last measured
  reference.

The top's ECO stage (`flow/corvus_sf/eco.tcl`: late clock branches,
partition-tree levelling, hold, slew) and final stage (threshold swaps for
slew and hold) are stages of the flow, not patches: they last ran in run
make_signoff_03 (commits 13f0c6f and 9552a50, top RTL f4f9ba9). Whether
the new layout still needs each of their fixes is known only once it is
routed.

Every setup and hold figure of both levels, and the flat timing, rest on
SRAM macros that have a typical view only, derated by 10% (Corvus-SF
specification, section 3): they are estimates.

The bench's surviving mutants are explained one by one in
`doc/mutants.rst`.

### RTL freeze

The partition's RTL is frozen at commit f4f9ba9. The top's RTL changed
after that freeze, at commits c3aba0a and 670a4a9, for the faults and the
timing path named above, and at 937cd16, a cast that the four-state reset
test needed; each reason is given in its commit message. It is frozen
again at 937cd16 for the next layout. From freeze on, an RTL change needs
a reason from a report, a review or a failing test, named in its commit
message, and CI runs coverage as well as the bench and mutants.

## Targets and results

Each figure below names the run that made it. Slack is at SS (0.63 V,
100 C) with 5% OCV and the specification's uncertainty; hold is at FF.
Slack, hold and flat-timing figures are estimates (typical-only macro
views, derated by 10%). Figures of the top and of both levels together
(cells, flat timing, insertion, skew, IR, top channels and SLVT) are of
the top's RTL of commit f4f9ba9, before the repairs of commit c3aba0a.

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
`signoff` whole at each level, and then the project's own checks: the
four-state reset simulation, SLVT share, utilization, channel widths and
the IR sum (`check-targets-*`), flat timing with insertion and skew through
the hierarchy (`check-flat-timing`), and the scan shift simulation of every
chain (`check-scan-shift-*`), each with its run on a spoiled input. A miss
listed in `signoff/pending` counts as open. From a clean checkout it took
3 hours 47 minutes on a 15-core machine (run make_signoff_03), of which
the partition's detailed route and ECO took 47 and 45 minutes on 8
threads.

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
