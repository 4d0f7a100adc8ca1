# ============================================================================
# final.tcl : corvus_sf fill, hand-off files and parasitics
# ============================================================================

flow_read_constraints flow/corvus_sf/flow.sdc

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $design_fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The technology LEF has no antenna rules, so this finds nothing by
# construction; it runs so that a changed LEF is seen.
check_antennas -report_file $build_dir/reports/final_antennas.txt

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL_* FILLER*} $build_dir/final.v
set stage_database_written 1

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# One extraction serves every corner: the kit has a single set of rules.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $build_dir/final.spef
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
flow_check_constrained
flow_check_macros {R0 MY MX R180}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
flow_report_cells  $build_dir/reports/final_cells.txt $design_vts
flow_report_clock  $build_dir/reports/final_clock.txt $design_clock_port
flow_report_timing $build_dir/reports/final_timing.txt
