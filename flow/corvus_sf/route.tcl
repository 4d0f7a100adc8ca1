# ============================================================================
# route.tcl : corvus_sf detailed route
# ============================================================================

flow_read_constraints flow/corvus_sf/flow.sdc

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Signals stay on M2 to M8 (setup.tcl); M1 serves pin access only.
set_routing_layers -signal $design_signal_layers -clock $design_clock_layers
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -verbose 1

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
flow_report_route_drc $build_dir/reports/route_drc.rpt $build_dir/reports/route_summary.txt
check_antennas -report_file $build_dir/reports/route_antennas.txt
