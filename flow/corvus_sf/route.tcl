# ============================================================================
# route.tcl : corvus_sf detailed route
# ============================================================================

flow_read_constraints flow/corvus_sf/flow.sdc

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Signals stay on M2 to M7 (setup.tcl); M1 serves pin access only. The
# router's passes end with its iteration route_passes (counted from 0),
# before its "stubborn tiles" iterations (the 7th on): in run top_route_06
# the first of those grew the process from 19 GB to 48 GB on 14 threads,
# twice, and it was killed for want of memory. Should violations remain,
# the nets that they name may lose their wires and be routed again from
# new guides, in up to route_rounds rounds that end at the same iteration;
# a round that leaves as many violations as the one before ends the loop.
# The rounds are off: in run top_route_06 the one round tried took 7
# violations to 92 after five iterations, grew the process from 20 GB to
# 31 GB, and was killed for want of memory.
set route_passes       6
set route_rounds       0
set route_round_passes 6

# Nets named by the router's violation report, signal nets only
proc route_violation_nets {drc_file} {
  set nets {}
  if {![file exists $drc_file]} {
    return $nets
  }
  set handle [open $drc_file]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [[flow_block] findNet $name]
      if {$net eq "NULL"} {
        set net [[flow_block] findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "route: violation report names net $name, which the design does not hold"
      }
      if {[$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  close $handle
  return [dict values $nets]
}

proc route_violation_count {drc_file} {
  set count 0
  if {[file exists $drc_file]} {
    set handle [open $drc_file]
    set count [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
    close $handle
  }
  return $count
}

set drc_file $build_dir/reports/route_drc.rpt
set_routing_layers -signal $design_signal_layers -clock $design_clock_layers
detailed_route \
  -droute_end_iter $route_passes \
  -output_drc $drc_file \
  -verbose 1

set before [route_violation_count $drc_file]
for {set round 1} {$round <= $route_rounds && $before > 0} {incr round} {
  set nets [route_violation_nets $drc_file]
  if {![llength $nets]} {
    utl::warn FLW 60 "route: $before violations name no signal net; none is routed again"
    break
  }
  file copy -force $drc_file $build_dir/reports/route_drc_$round.rpt
  utl::info FLW 61 [format "route round %d: %d violations, %d nets routed again: %s" \
                      $round $before [llength $nets] [join [lmap net $nets {$net getName}] " "]]
  set_routing_layers -signal $design_global_layers -clock $design_global_clock_layers
  dict for {layer adjustment} $design_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_routing_layers -signal $design_signal_layers -clock $design_clock_layers
  detailed_route \
    -droute_end_iter $route_round_passes \
    -output_drc $drc_file \
    -verbose 1
  set after [route_violation_count $drc_file]
  if {$after >= $before} {
    utl::warn FLW 62 "route round $round left $after violations, $before before it"
    set before $after
    break
  }
  set before $after
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
flow_report_route_drc $drc_file $build_dir/reports/route_summary.txt
check_antennas -report_file $build_dir/reports/route_antennas.txt
