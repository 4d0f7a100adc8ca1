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

Both levels are **SIGNOFF PASS** in their whole `signoff` runs, and every
one of the project's own checks passes (runs make_signoff_02 and, from a
clean checkout, make_signoff_03); nothing is
listed in `signoff/pending`. The RTL of both levels and the testbench are
complete, and the bench, coverage, mutants and gate-level runs pass.
The partition is routed to GDS with its abstract and three timing views,
and its whole `signoff` run is **SIGNOFF PASS** (runs part_eco_01 and
make_signoff_02), after a scripted ECO on the routed database that mended
setup and hold on the spine-input pin registers.

The top is routed to GDS on the partition's views (run top_route_03),
with a scripted ECO on the routed database that takes out the delay
buffers of clock branches that came out late, levels the partition tree
against the top's flops, holds the paths that leave a partition or an
input port to 20 ps of hold on the views, and mends slew; the final stage
gives the ECO's delay cells over the slew limit their SLVT flavour and a
data path short of hold its RVT flavour. Its whole `signoff` run, with
`--record`, is **SIGNOFF PASS** (run make_signoff_02): setup +34.8 ps at
SS, hold +2.4 ps at FF, clock skew 58.1 ps, port skew 18.4 ps, IR drop
1.74% and no DRC marker in the windows drawn.

Flat timing through both levels (`make check-flat-timing`) passes setup
and hold at both corners (hold +1.6 ps at FF) and its skew over every
flop is 84.3 ps at SS (run make_signoff_02).

`make signoff` rebuilds both levels from a clean checkout: run
make_signoff_03 started from an empty results folder in a fresh clone, on
15 cores, built both levels from the RTL to GDS and views, ran the whole
`signoff` at each level (both SIGNOFF PASS) and passed all 13 of its
checks in 3 hours 47 minutes. Its figures and both layout pictures equal
those of runs part_eco_01 and make_signoff_02, which had reused a results
folder: at a fixed thread count the flow repeats.

The bench's surviving mutants (partition 20 and 95, top 12, 91 and 110)
are explained one by one in `doc/mutants.rst`: by reasoning from the RTL
(no tool proved it), two cannot be reached, and three change an output
only within what the interface allows.

### RTL freeze

The RTL is frozen at commit f4f9ba9. Both levels were placed, routed and
signed off from it, and every fix since the freeze was made in the flow.
From freeze on, an RTL change needs a reason from a report, a review or a
failing test, named in its commit message, and CI runs coverage as well
as the bench and mutants.

## Targets and results

Each figure below names the run that made it. Slack is at SS (0.63 V,
100 C) with 5% OCV and the specification's uncertainty; hold is at FF.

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
| Coverage, lines and branches | at least 90% | partition 100% and 100%, top 99.82% and 99.75% | part_eco_01, make_signoff_02 and make_signoff_03 sign-off |
| Mutants | signoff's bars | partition 29 of 30 (control 19 of 20), top 29 of 30 (control 18 of 20), with the drops test; partition 26 of 30 before it; survivors explained in `doc/mutants.rst` | coverage and mutants runs at both levels on commit f4f9ba9's RTL; part_eco_01, make_signoff_02 and make_signoff_03 sign-off |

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
