# ============================================================================
# final.tcl : corvus_sf fill, hand-off files and parasitics
# ============================================================================

flow_read_constraints flow/corvus_sf/flow.sdc

# ----------------------------------------------------------------------------
# Slew of the ECO's delay cells
# ----------------------------------------------------------------------------
# A delay cell that the ECO puts after a partition output drives all of
# that output's loads, up to 16 entry registers, and its wires are routed
# after the ECO's slew repair: in run make_signoff_01 the RVT cells gave
# 0.427 ns at SS at 221 pins. On the ECO's extracted parasitics, each
# delay cell that drives a pin over the slew limit takes its SLVT flavour,
# which shares its layout and wires.
foreach corner [sta::scenes] {
  read_spef -corner $corner $build_dir/eco.spef
}
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set slvt_suffix _ASAP7_75t_[kit_cell_suffix SLVT]
set swapped [dict create]
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  if {[get_property $pin direction] ne "output"} {
    set pin [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$pin eq ""} continue
  }
  set cell   [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![regexp {^(HB[0-9]xp67)_ASAP7_75t_[LR]$} $master -> base]} continue
  if {[dict exists $swapped [get_full_name $cell]]} continue
  replace_cell $cell $base$slvt_suffix
  dict set swapped [get_full_name $cell] $master
}
set handle [open $build_dir/reports/final_slew_swaps.txt w]
dict for {name master} $swapped {
  puts $handle "swap $name $master [regsub {_ASAP7_75t_[LR]$} $master {}]$slvt_suffix"
}
close $handle
utl::info FLW 95 "[dict size $swapped] delay cells over the slew limit took the SLVT flavour"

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
