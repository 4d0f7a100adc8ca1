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
# Hold by flavour
# ----------------------------------------------------------------------------
# The ECO holds its endpoints on parasitics from before its own route, and
# a net that it routes again can come out longer: in the run that first
# took out the late branches' delay buffers, beat_data_reg[11] into
# fill_data_reg[11] read -0.7 ps of hold at FF here, where the ECO had seen
# over 4 ps. On an endpoint short of the margin, the data path's LVT and
# SLVT cells, endpoint first, take the RVT flavour, which shares their
# layout and wires, while the worst setup slack through the cell stays
# above the setup margin. Registers keep their flavour.
set final_hold_margin_ps  4.0
set final_setup_margin_ps 20.0
set rvt_suffix _ASAP7_75t_[kit_cell_suffix RVT]
set hold_swaps [dict create]
set hold_short {}
# The paths' pins are collected first: a path object read after a swap
# has been rebuilt crashes the timer.
set hold_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                -slack_max $final_hold_margin_ps] {
  set pins {}
  foreach point [lreverse [get_property $path points]] {
    lappend pins [get_property $point pin]
  }
  lappend hold_ends [list [get_property $path endpoint] $pins]
}
foreach end $hold_ends {
  lassign $end endpoint pins
  foreach pin $pins {
    if {[get_property $endpoint slack_min] >= $final_hold_margin_ps} break
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} continue
    if {![regexp {^(\S+)_ASAP7_75t_(L|SL)$} $master -> base]} continue
    if {[get_property $pin slack_max] < $final_setup_margin_ps} continue
    replace_cell $cell $base$rvt_suffix
    dict set hold_swaps [get_full_name $cell] [list $master $base$rvt_suffix [get_full_name $endpoint]]
  }
  if {[get_property $endpoint slack_min] < $final_hold_margin_ps} {
    lappend hold_short [format "%s %.1f" [get_full_name $endpoint] [get_property $endpoint slack_min]]
  }
}
set handle [open $build_dir/reports/final_hold_swaps.txt w]
dict for {name swap} $hold_swaps {
  lassign $swap from to endpoint
  puts $handle "swap $name $from $to for $endpoint"
}
foreach line $hold_short {
  puts $handle "short $line"
}
close $handle
utl::info FLW 98 "[dict size $hold_swaps] cells took the RVT flavour for hold, [llength $hold_short] endpoints still short"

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
