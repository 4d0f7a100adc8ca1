# ============================================================================
# grt.tcl : corvus_sf global route and repair on its parasitics
# ============================================================================

flow_read_constraints flow/corvus_sf/flow.sdc

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $design_signal_layers -clock $design_clock_layers
dict for {layer adjustment} $design_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
flow_global_route $build_dir/reports/grt_congestion.rpt $build_dir/reports/grt_overflow.txt
estimate_parasitics -global_routing
flow_report_timing $build_dir/reports/grt_unrepaired_timing.txt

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
