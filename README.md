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

The partition is **signed off** on the current RTL. The top is not.

- RTL: commit c3aba0a repaired three faults of the top (an L2 install
  stopped by an unrelated drop left a way valid over old data; several
  partitions' misses of one line made one read each; a read queued
  across a table-base write could take its address from two bases), and
  commit 9205fe6 one of the partition (a request answered by a failed
  fill left with a fault after a tracker covering it had retired), each
  with a bench check that fails on the RTL before it. Both levels are
  frozen at 9205fe6.
- Partition (`corvus_part`), run make_signoff_04 (rebuilt from a clean
  checkout): the whole `signoff` run says SIGNOFF PASS (28 checks
  passed, the rest not applicable), with setup +2.3 ps at SS and hold
  +2.5 ps at FF. Run top_route_07 had passed too (+2.2 ps, +2.0 ps);
  its figures are the ones in `runs/signoff.csv`. The project's own
  checks on it (targets, scan shift, four-state reset) pass in both
  runs.
- Top (`corvus_sf`): not signed off on the current RTL, which leaves the
  three repaired faults open. The last top layout that signed off is run
  make_signoff_03, on the RTL of commit f4f9ba9, which predates the
  repairs. On the current RTL the top's layout reaches GDS (run
  top_eco_01: the ECO stage on run make_signoff_04's routed database,
  then the final stage), but its whole `signoff` run fails slack (setup
  -1,963.6 ps at SS, hold -67.4 ps at FF), electrical (423 pins over the
  slew limit), clocks (port skew 129.9 ps, limit 58.8), routing (one
  M6 spacing violation at u_part2's edge) and record (its figures differ
  from those recorded); drc, lvs, ir, macros and 21 other checks pass. The cause is the west arm of the horizontal
  channel, which carries more wiring than the detailed router can lay in
  its 12 um: the route stage leaves 1,618 of its 1,636 violations there
  (run make_signoff_04), and the ECO stage's incremental global route clears
  them only by sending 130 nets round the west and north edge channels,
  with no regard to timing (the stage lists such nets since commit
  2ffe00a). Five trials on placement and global route did not bring the
  arm within the router's reach (runs top_route_08 to top_route_12); the
  floorplan, which the specification fixes, was not changed. In run
  make_signoff_05 (`make signoff` from a clean checkout, with a cell
  padding that commit cd9315c has taken out again) the ECO's route moved
  few nets, and the top's final stage reads setup +15.7 ps at SS and
  hold -35.8 ps at FF with 7,366 router violations in the arm.
- Flat timing through both levels (make check-flat-timing, on the top
  layout of run make_signoff_05) fails: setup -22.6 ps at SS on 2
  endpoints, hold -35.8 ps at FF on 78, clock skew over every flop 192.5
  ps at SS (limit 100) and insertion 688.5 ps at axi_araddr_reg[16]
  (limit 595).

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

Each figure below names the run that made it. All are of the RTL of
commit 9205fe6. Slack is at SS (0.63 V, 100 C) with 5% OCV and the
specification's uncertainty; hold is at FF. Slack, hold and flat-timing
figures are estimates (typical-only macro views, derated by 10%). The
top's flat-timing figures are of run make_signoff_05 and its other
figures of the first pass of run top_route_07, neither of which signed
off (see Status); the partition's are of its passing sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per cycle, each partition | at least 1.0 | 1.0 | bench workload, top_route_07 sign-off of the partition |
| Hit latency | at most 5 edges | 4 | bench workload, top_route_07 sign-off of the partition |
| 2 MB world change | at most 8,256 cycles | 8,197 | bench workload, top_route_07 sign-off of the partition |
| Placed cells | about 114,000 | 168,756: 33,915 per partition and 33,096 top | top_route_07 sign-off of both levels (top: first pass) |
| Partition setup and hold, routed | met | +2.2 ps setup at SS, +2.0 ps hold at FF | top_route_07 sign-off of the partition |
| Top setup and hold | met | +19.2 ps setup at SS, +3.6 ps hold at FF | top_route_07 sign-off of the top, first pass |
| Partition utilization | 54% at the routed stage | 52.3% | top_route_07, make check-targets-part |
| Top channels | at most 12 um | 12.000 um widest | top_route_07 first pass, make check-targets-top |
| SLVT share, each level | at most 28% | 10.8% partition, 15.0% top | top_route_07 (top: first pass), make check-targets-part and check-targets-top |
| Insertion delay from the corner | at most 595 ps | 688.5 ps at SS (missed) | make_signoff_05, make check-flat-timing |
| Skew over every flop | at most 100 ps | 192.5 ps at SS and 151.5 ps at FF through both levels (missed) | make_signoff_05, make check-flat-timing |
| Setup and hold through both levels, flat | met | setup -22.6 ps at SS on 2 endpoints, hold -35.8 ps at FF on 78 (missed) | make_signoff_05, make check-flat-timing |
| Static IR drop per rail | at most 3% | partition 0.36% VDD and 0.33% VSS, top 1.82% and 1.35%, 2.18% and 1.68% summed | top_route_07 sign-off of both levels (top: first pass), make check-targets-top |
| Coverage, lines and branches | at least 90% | partition 99.45% and 99.29% (bench of commit cd81a43), top 99.65% and 99.51% (bench of commit 5b7c369) | top_route_07 sign-off of both levels |
| Mutants | signoff's bars | partition 30 of 30 (control 19 of 20); top 29 of 30 (control 18 of 20), and control 19 of 20 with the bench of commit a561729; survivors explained in `doc/mutants.rst` | top_route_07 sign-off of both levels; top's mutants check of `signoff run --only` on commit fd03cb6 |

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
is laid out on the partition's final abstract and timing views, so its
flow starts once the partition's final stage has run. The own checks are
the four-state reset simulation, SLVT share, utilization, channel widths
and the IR sum (`check-targets-*`), flat timing with insertion and skew
through the hierarchy (`check-flat-timing`), and the scan shift
simulation of every chain (`check-scan-shift-*`), each with its run on a
spoiled input. A miss listed in `signoff/pending` counts as open. The
partition's sign-off runs beside the top's stages up to its detailed
route, and the top's sign-off beside the own checks that read no sign-off
report, each on `SIGNOFF_SIDE_CORES` (6). In run make_signoff_04, from a
clean checkout on a 15-core machine, the partition's stages took 1 hour
53 minutes to its views (its detailed route 55 minutes, its ECO 41), its
whole sign-off 19 minutes, and the top's stages from synthesis to its
routed database 77 minutes, the detailed route 58 of them at 8
threads. Run make_signoff_05, one invocation from a clean checkout with
other runs sharing the machine, took the partition to its views in 2
hours 4 minutes and the top from synthesis to GDS in 3 hours 8 minutes,
its ECO 94 of them; its record says which checks had ended when it was
written.

Memory binds on a 48 GB machine: the top's detailed route held about
20 GB on 14 threads (it now runs on 8) and the partition's ECO about
18 GB on 8, and the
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
