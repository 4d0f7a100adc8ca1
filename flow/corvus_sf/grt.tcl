# ============================================================================
# grt.tcl : corvus_sf global route and repair on its parasitics
# ============================================================================

source flow/corvus_sf/clock.tcl
flow_read_constraints flow/corvus_sf/flow.sdc

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $design_global_layers -clock $design_global_clock_layers
dict for {layer adjustment} $design_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The port buffers of chains 4 to 7's scan outputs were placed on the
# straight line from the west edge to the southern partitions' spine pins,
# which crosses u_part2, where no layer runs east and west. They move to
# the southwest corner, from which the south channel and the free end of
# the vertical arm lead to the pins, away from the crowded crossing.
set corner_x [expr {[[[flow_block] getCoreArea] xMin] + [flow_um 2.0]}]
set corner_y [[[flow_block] getCoreArea] yMin]
foreach port {scan_out[4] scan_out[5] scan_out[6] scan_out[7]} {
  set driver [flow_driver [[[flow_block] findBTerm $port] getNet]]
  [$driver getInst] setLocation $corner_x $corner_y
}
detailed_placement
check_placement -verbose

# The router lifts the tree's double-spaced rule from one crowded clock net
# at a time, and starts its rerouting passes again after each; the rule is
# taken off every net beforehand.
set relaxed 0
foreach net [[flow_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
utl::info FLW 85 "$relaxed clock nets routed at the default width and spacing"

# Up to design_overflow_limit overflowing gcells are left to the detailed
# router, and the count is reported.
pin_access
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations $design_congestion_passes -verbose \
  -congestion_report_file $build_dir/reports/grt_congestion.rpt
set messages [utl::teeStringEnd]
set handle [open $build_dir/reports/grt_overflow.txt w]
set overflow ""
set table 0
foreach line [split $messages "\n"] {
  if {[string match "*Final congestion report*" $line]} {
    set table 1
  }
  if {$table} {
    puts $handle $line
    if {[regexp {^Total\s+.*\s(\d+)\s*$} $line -> overflow]} {
      set table 0
    }
  }
}
close $handle
if {$overflow eq ""} {
  utl::error FLW 82 "global route: no congestion table in the router's output"
}
if {$overflow > $design_overflow_limit} {
  utl::error FLW 83 "global route: $overflow overflow, over $design_overflow_limit"
}
utl::warn FLW 84 "global route: $overflow overflow left to the detailed router"
estimate_parasitics -global_routing
flow_report_timing $build_dir/reports/grt_unrepaired_timing.txt
report_top_clocks  $build_dir/reports/grt_routed_clocks.txt $design_clocked_corners

# ----------------------------------------------------------------------------
# Clock balance on global route parasitics
# ----------------------------------------------------------------------------
# The trees were levelled on placement parasitics, which take every clock
# wire at M5's resistance. Routed, the partition trunk runs mostly on M7 and
# reached the partitions about 60 ps early (run top_route_02), so the
# partition tree is levelled again here. The top's branches are left as
# built: levelled again on these parasitics, each round delayed branches
# whose own late flops then set a later target, and the rounds did not
# converge.
balance_partition_tree [lindex $design_clocked_corners 0] [[flow_block] findInst clkbuf_partitions] \
  $design_partition_window_ps [lindex $design_clock_buffers end] global_routing
estimate_parasitics -global_routing
report_top_clocks  $build_dir/reports/grt_balanced_clocks.txt $design_clocked_corners

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------
# The resizer routes the nets that it changes; cells moved by legalization
# are routed again incrementally.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Hold with a margin, then without one, as after the clock tree
unset_dont_use $design_hold_cells
repair_timing -setup -verbose
if {[catch {repair_timing -hold -hold_margin $design_hold_margin_ps \
              -max_buffer_percent $design_hold_buffer_percent -verbose} message]} {
  utl::warn FLW 59 "hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_repaired_congestion.rpt
estimate_parasitics -global_routing

# Setup repair can gather a scan enable's loads on one buffer (run
# top_route_02: 118 pins at 0.67 ns), so slew and load are repaired last.
repair_design
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
flow_check_constrained
flow_report_cells  $build_dir/reports/grt_cells.txt $design_vts
flow_report_clock  $build_dir/reports/grt_clock.txt $design_clock_port
flow_report_timing $build_dir/reports/grt_timing.txt

# Congestion picture when the stage runs with the GUI
if {[gui::enabled]} {
  flow_save_congestion_picture $build_dir/reports/grt_congestion.png
}
