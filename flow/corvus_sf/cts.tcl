# ============================================================================
# cts.tcl : corvus_sf clock trees, partition trunk and repair
# ============================================================================

source flow/corvus_sf/clock.tcl
flow_read_constraints flow/corvus_sf/flow.sdc

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
lassign $design_clock_gate_swap gate_from gate_to
set gate_master [[ord::get_db] findMaster $gate_to]
set swapped 0
foreach inst [[flow_block] getInsts] {
  if {[[$inst getMaster] getName] eq $gate_from} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
utl::info FLW 43 "$swapped clock gates now $gate_to"

clone_clock_gates $design_clock_gate_span
detailed_placement

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# The partitions leave the clock net before the register tree is built.
# They are fed afterwards by a tree of their own (below), whose root sits
# at the clock port.
set partition_pins {}
foreach inst [flow_macros] {
  if {[[$inst getMaster] getName] ne "corvus_part"} continue
  set iterm [$inst findITerm clk]
  lappend partition_pins $iterm
  $iterm disconnect
}
utl::info FLW 50 "detached [llength $partition_pins] partition clock pins"

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# The SRAMs are hung on the register tree after the build (clock.tcl).
detach_macro_clocks

clock_tree_synthesis \
  -root_buf $design_clock_root \
  -buf_list $design_clock_buffers \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

attach_macro_clocks
detailed_placement

# ----------------------------------------------------------------------------
# Partition trunk
# ----------------------------------------------------------------------------
# A root buffer beside the clock port starts the trunk, which runs east
# along the south edge channel and north up the arm's west channel to the
# crossing, with a buffer at most 60 um apart. Two split buffers there, one
# in each channel beside the column, drive the west and the east pair of
# partition clock pins at the middle of the spine edges.
set block     [flow_block]
set port_net  [[$block findBTerm $design_clock_port] getNet]
set root_cell [[ord::get_db] findMaster $design_clock_root]
set part_root [odb::dbInst_create $block $root_cell clkbuf_partitions]
set part_net  [odb::dbNet_create $block clk_partitions]
$part_net setSigType CLOCK
[$part_root findITerm A] connect $port_net
[$part_root findITerm Y] connect $part_net
flow_connect_supplies $part_root
set core [$block getCoreArea]
$part_root setLocation [expr {[$core xMin] + [flow_um 1.0]}] [$core yMin]
$part_root setPlacementStatus PLACED

proc box_um {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {double($value) / [flow_dbu]}
  }]
}
lassign [box_um [[flow_block] findInst u_part2]] sw_lx sw_ly sw_ux sw_uy
lassign [box_um [[flow_block] findInst u_part0]] nw_lx nw_ly nw_ux nw_uy
lassign [box_um [[flow_block] findInst u_part3]] se_lx se_ly se_ux se_uy
set west_x     [expr {$sw_ux + 4.0}]
set east_x     [expr {$se_lx - 4.0}]
set south_y    [expr {$sw_ly / 2.0}]
set crossing_y [expr {($sw_uy + $nw_ly) / 2.0}]
set stretch    60.0

set trunk {}
set steps [expr {int(ceil(($west_x - 1.0) / $stretch))}]
for {set step 1} {$step <= $steps} {incr step} {
  lappend trunk [list [expr {1.0 + ($west_x - 1.0) * $step / $steps}] $south_y]
}
set steps [expr {int(ceil(($crossing_y - $south_y) / $stretch))}]
for {set step 1} {$step < $steps} {incr step} {
  lappend trunk [list $west_x [expr {$south_y + ($crossing_y - $south_y) * $step / $steps}]]
}
set trunk_net [build_clock_trunk $part_root $trunk $design_clock_root]

# The register tree's root stands near the crossing, and the tree builder
# fed it from the port by a straight line of wire buffers across u_part2,
# where no layer runs east and west. Routed round the partition, one
# stretch of that feed was about 300 um long: 148 ps and a 442 ps slew on
# global-route parasitics, which made every flop of the top about 110 ps
# later than the tree was built for (run top_route_05). The feed is built
# again along the partition trunk's path, from a root buffer of its own
# beside the port, so that both trees reach the crossing over the same
# channels; its last buffer drives the cells that the wire buffers fed.
set feed_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ne $part_root && ![$iterm isOutputSignal]} {
    lappend feed_loads $iterm
  }
}
set feed_wires {}
while {[llength $feed_loads] == 1 && [string match wire* [[[lindex $feed_loads 0] getInst] getName]]} {
  set wire [[lindex $feed_loads 0] getInst]
  lappend feed_wires $wire
  set feed_loads [lsearch -all -inline -not -exact [[[$wire findITerm Y] getNet] getITerms] \
    [$wire findITerm Y]]
}
if {![llength $feed_loads]} {
  utl::error FLW 46 "clock feed: no register tree behind the port"
}
foreach iterm $feed_loads {
  $iterm disconnect
}
foreach wire $feed_wires {
  set net [[$wire findITerm Y] getNet]
  odb::dbInst_destroy $wire
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
set feed_root [odb::dbInst_create $block $root_cell clkbuf_feed]
[$feed_root findITerm A] connect $port_net
set feed_net [odb::dbNet_create $block clk_feed]
$feed_net setSigType CLOCK
[$feed_root findITerm Y] connect $feed_net
flow_connect_supplies $feed_root
$feed_root setLocation [expr {[$core xMin] + [flow_um 1.0]}] [$core yMin]
$feed_root setPlacementStatus PLACED
set feed_net [build_clock_trunk $feed_root [concat $trunk [list [list $west_x $crossing_y]]] \
  $design_clock_root feed]
foreach iterm $feed_loads {
  $iterm connect $feed_net
}
utl::info FLW 47 "register tree feed: [llength $feed_wires] wire buffers replaced by\
  [expr {[llength $trunk] + 1}] trunk buffers to [llength $feed_loads] tree cells"

set pin_of [dict create]
foreach iterm $partition_pins {
  dict set pin_of [[$iterm getInst] getName] $iterm
}
build_clock_split $trunk_net [list \
  [list $west_x $crossing_y] [list [dict get $pin_of u_part0] [dict get $pin_of u_part2]] \
  [list $east_x $crossing_y] [list [dict get $pin_of u_part1] [dict get $pin_of u_part3]]] \
  $design_clock_root
utl::info FLW 55 "partition trunk: [llength $trunk] buffers, split at [format %.1f $crossing_y] um"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints against the built trees
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
flow_read_constraints flow/corvus_sf/flow.sdc
estimate_parasitics -placement
flow_report_clock $build_dir/reports/cts_built_clock.txt $design_clock_port

# ----------------------------------------------------------------------------
# Branch balancing
# ----------------------------------------------------------------------------
balance_top_branches [lindex $design_clocked_corners 0] clk [expr {$design_skew_ps - 5}] \
  [lindex $design_clock_buffers 0] 4
report_top_clocks $build_dir/reports/cts_branch_clocks.txt $design_clocked_corners

# ----------------------------------------------------------------------------
# Partitions against the top's flops
# ----------------------------------------------------------------------------
# A partition's flops are clocked its own insertion after its pin. Once
# the top's branches are level, the earlier of the two trees gets delay
# buffers at its root until the mean arrival at the partitions' flops
# meets the mean at the top's flops.
balance_partition_tree [lindex $design_clocked_corners 0] $part_root $design_partition_window_ps \
  [lindex $design_clock_buffers end]
report_top_clocks  $build_dir/reports/cts_balanced_clocks.txt $design_clocked_corners
flow_report_timing $build_dir/reports/cts_unrepaired_timing.txt

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
set handle [open $build_dir/reports/scan_chains.txt w]
foreach input $design_scan_inputs output $design_scan_outputs clock {clk ring_clk} {
  set order [restitch_by_leaf $input $output 8.0]
  flow_write_chain $handle $clock $input $output $order
}
close $handle
estimate_parasitics -placement
flow_report_timing $build_dir/reports/cts_restitched_timing.txt

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------
# The tree's skew leaves about 2,000 hold misses of up to 90 ps, which the
# kit's delay cells mend with a quarter of the buffers.
unset_dont_use $design_hold_cells
# The hold repair stops at its buffer limit rather than fill the channels;
# what is left is read from the reports.
repair_timing -setup -verbose
if {[catch {repair_timing -hold -hold_margin $design_hold_margin_ps \
              -max_buffer_percent $design_hold_buffer_percent -verbose} message]} {
  utl::warn FLW 59 "hold repair stopped: $message"
}

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
flow_check_constrained
flow_check_macros {R0 MY MX R180}
flow_report_cells  $build_dir/reports/cts_cells.txt $design_vts
flow_report_clock  $build_dir/reports/cts_clock.txt $design_clock_port
report_top_clocks  $build_dir/reports/cts_clocks.txt $design_clocked_corners
flow_report_timing $build_dir/reports/cts_timing.txt
