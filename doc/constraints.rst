.. ============================================================================
.. constraints.rst : partition timing constraints and their derivation
.. ============================================================================

===============================
Corvus-SF partition constraints
===============================

The partition ``corvus_part`` is timed on one core clock, ``clk``, in two
modes. Its constraints are in ``flow/corvus_part/constraints.sdc``, which
``func.sdc`` and ``shift.sdc`` read for sign-off, ``flow.sdc`` reads for
the flow and ``views.sdc`` reads for the partition's timing views. Times are
in ps and capacitances in fF, the units of the ASAP7 Liberty files.

1. Clocks and modes
===================

The modes differ in the clock period, in the scan controls and in the port
budgets, as given below.

=======  ==========  ==========  ==========  ==============================
Mode     clk period  scan_en     test_mode   Port budgets
=======  ==========  ==========  ==========  ==============================
func     1,176 ps    0           0           section 3
shift    10,000 ps   1           1           4,000 ps on every port
flow     1,176 ps    free        free        section 3, scan controls 0 ps
views    1,176 ps    free        free        as flow, no driving cell
=======  ==========  ==========  ==========  ==============================

The setup uncertainty is 35 ps and the hold uncertainty 8 ps in every mode.
The clock is ideal until the tree is built. Once ``clock_tree_built`` is set
to 1, the SDC propagates it, and every port delay counts from the mean
arrival at the registers (``at_mean_arrival``), so the budgets hold for the
clock as built.

The flow mode leaves scan_en and test_mode free, so that the shift paths
through the scan flops' SI pins are repaired for hold together with the
functional ones. Both controls change only between patterns, so they get the
whole cycle. Sign-off holds them by case analysis in each mode instead.

2. Derates, drivers and loads
=============================

Every cell and net delay is derated by 5% (0.95 early, 1.05 late). The
fakeram_256x64 macros have a typical view only, so their cell delays are
derated by 10% instead, and every figure that rests on them is an estimate.
Every input is driven by BUFx4_ASAP7_75t_R and every port carries 5 fF.
The views mode leaves the driving cell out, because ``write_timing_model``
would count its delay into every arc of the partition's Liberty view, and
the top times its own driver in front of the pin.

3. Port budgets
===============

3.1 Slice side
--------------

The request, verdict and maintenance ports face the die's north or south
edge. The top's budgets of Corvus-SF specification, section 8, hold at the
top's die edge. Between that edge and the partition pin the top has its port
buffer and the channel to the die edge, at most 12 um (Corvus-SF
specification, section 5.3). A BUFx4_ASAP7_75t_R port buffer takes 50 ps at SS
(falling, 20 ps input slew, 5.76 fF, from its Liberty table), 53 ps with the
5% derate, and 12 um of wire adds under 1 ps. The allowance for the top's
wire is therefore 55 ps, and the partition's budgets are as follows.

===================  ==================================  =======  =========
Interface            Ports                               Top      Partition
===================  ==================================  =======  =========
Request              req_valid, req_data, req_ready      470 ps   525 ps
Verdict              verdict_valid, verdict_data,        530 ps   585 ps
                     verdict_ready
Maintenance issue    maint_valid, maint_data,            645 ps   700 ps
                     maint_credit
===================  ==================================  =======  =========

Each budget holds in both directions, as at the top. On inputs the driving
cell adds its load-dependent delay (about 12 ps) on top of the allowance,
which errs on the safe side.

3.2 Spine
---------

Every other port faces the top's spine: trackers, misses, fills,
configuration, reset and scan. Corvus-SF specification, section 7.1, fixes the
split of one path only, the next pointer from the top's register to the
partition's pin register: 0.90 ns in the top up to the pin and 0.12 ns in
the partition, which leaves 0.156 ns of the 1,176 ps period for the setup
uncertainty, the 5% OCV and the skew between the two registers. The other
spine budgets are derived here.

Each functional spine input is registered at the partition's pin, rst_n
included, and the top's side carries logic up to the pin as the pointer
does. Every such input therefore keeps the pointer's 120 ps and arrives
1,176 - 35 - 120 = 1,021 ps after the mean clock edge. The 121 ps between
the top's 0.90 ns and that input delay stay with the top, for its OCV and
for the skew of its register against the partition's mean arrival.

Each spine output (tracker_credit, miss_valid, miss_line, miss_tag and
scan_out) leaves a register, and the top only writes it into a register
beside the partition's spine edge, so the top needs little of the cycle on
these paths. The partition's side needs more than 120 ps: ASAP7's scan flop
SDFH drives QN only, so an output takes the flop's clock-to-output, an
inverter wherever the register's true value must reach the pin, and the
port buffer. At the first placement these paths took up to 165 ps
(miss_valid). The partition therefore has 200 ps up to the pin for its
outputs, an output delay of 1,176 - 35 - 200 = 941 ps, and the top keeps
941 ps for its wire, its register's setup, OCV and skew.

The scan ports carry data only in the shift mode, where every port has
4,000 ps. In the functional mode they are still timed, and scan_in comes
straight from the top's scan input with a minimum delay of 0 ps, so the
first flop of each chain needs a hold delay that 120 ps would not leave
room for. Both scan ports therefore take the 200 ps of the spine outputs.

The spine budgets are given below.

=========  ====================================  =========  ============
Direction  Ports                                 Partition  Port delay
=========  ====================================  =========  ============
Input      tracker_load_*, tracker_active,       120 ps     1,021 ps
           tracker_retire_*, tracker_pointer,
           tracker_flush_*, fill_*, config_*,
           rst_n
Input      scan_in                               200 ps     941 ps
Output     tracker_credit, miss_valid,           200 ps     941 ps
           miss_line, miss_tag, scan_out
=========  ====================================  =========  ============

3.3 Hold
--------

Every spine input except scan_in leaves a register in the top, so it
cannot arrive before that register's clock-to-output. The fastest flop of
the kit, DFFHQNx1_ASAP7_75t_SL, takes 22.3 ps from clock to QN at the fast
corner with its least load and input slew (from its Liberty table), 21.2 ps
with the 5% early derate. These inputs therefore have a minimum delay of
20 ps. The top checks the rest of their hold at the partition's pins,
against the partition's timing view.

Without that, these inputs could not be closed at all. Their pin register
must see the data at least 35 ps after the mean clock arrival at the fast
corner (the 5% derates on both clock paths, 8 ps of hold uncertainty and
the flop's own hold time), while the path may take only 120 ps at the slow
corner less the setup time and the same derates. A delay cell takes about
2.2 times as long at the slow corner as at the fast one, so every one of
the 491 spine pin registers of the first clock tree missed hold by more
than its setup slack allowed (at most 28 ps short, with at most 33 ps of
setup slack).

The request, verdict and maintenance inputs reach the partition from the
top's die-edge ports with no register between, and scan_in comes straight
from the top's scan input, so these keep a minimum delay of 0 ps. Every
output has a minimum delay of 0 ps.

4. Exceptions
=============

The constraints carry no false path, multicycle path or clock group. The
only exceptions are the case values of scan_en and test_mode, given in
section 1 and commented in the SDC.

5. Flat timing
==============

Sign-off times each level alone, and at the top a partition is only its
Liberty view, so the paths and clock arrivals that cross both levels are
timed flat by make check-flat-timing (scripts/flat_timing.tcl in OpenSTA).
The check links the final netlists of both levels, reads the top's SPEF and
then the partition's SPEF once for each of the four copies, and applies the
top's SDC of each mode with the clock tree taken as built. The partition's
own constraints are not read, because its port budgets do not apply once
the levels are joined. Each corner and mode (SS and FF, func and shift) is
timed in a session of its own.

The check fails when setup or hold slack is negative, when clk reaches any
flip-flop more than 595 ps after the clock port, or when the arrivals of
clk or of ring_clk spread by more than 100 ps over their flip-flops.
Arrivals are the late ones with the 5% derate, counted from the earliest
load of the clock port. The SRAM clock pins and each level's share of the
insertion and skew budgets are reported but not judged. A missing file, an
instance without a Liberty cell, a net of any copy without parasitics or a
report line that cannot be read also fails the check.

The clock gates are read from a run-time copy of the kit's sequential
Liberty without the condition on the open gate's fall arc. OpenSTA
otherwise disables the rise arc of every gate whose test enable is held at
1, which leaves the registers behind it unclocked in shift mode. make
check-flat-timing-bad multiplies the capacitance of the clock root net in
the SPEF of u_part2 by 1,000, and passes only if the check then fails on
skew and insertion at a flip-flop of u_part2.

The top's sign-off reads the paths that leave a partition later than flat
timing does. The partition's timing view is one lumped clock load at the
end of the top's wire (22.8 ps of wire into u_part2/clk at FF, with an
81 ps slew), and its clock-to-output arcs count the partition's own clock
wire again. The top's port budgets count from the mean clock arrival of
the top's registers alone, where flat timing counts from every register,
the partitions' earlier ones included. With hold closed to 4 ps on the
views in run top_route_03, flat timing missed hold at FF by 12.4 ps on 384
endpoints, from u_part2 into u_miss_buffer2 and from the AXI4 read-data
inputs. The top's ECO stage therefore holds every endpoint reached from an
input port or a partition output to 20 ps of hold slack on the views, and
the rest to 4 ps. A partition output short of that margin gets its delay
cells right after its pin, one for all of its loads, and the final stage
gives any such cell over the slew limit its SLVT flavour. In run
make_signoff_01 flat hold at FF was then +1.5 ps.

The tree stage levels the top's branches on placement parasitics. Routed,
ten levelled branches came 42 to 57 ps after the mean of the top's flops
at SS, and flat skew over every flop read 100.7 ps in run
make_signoff_01. The ECO stage takes out the delay buffer in front of a
branch that lies more than 30 ps (half the top's skew share) after the
mean, while its earliest flop stays within 30 ps before it, and the final
stage gives a data path still short of 4 ps of hold the RVT flavour of its
LVT and SLVT cells. In run make_signoff_02 flat skew at SS was 84.3 ps,
flat hold at FF +1.6 ps and the top's sign-off hold at FF +2.4 ps.
