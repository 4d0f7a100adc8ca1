# ============================================================================
# final.tcl : corvus_part fill, hand-off files and parasitics
# ============================================================================

foreach corner [sta::scenes] {
  read_spef -corner $corner $build_dir/eco.spef
}
flow_read_constraints flow/corvus_part/flow.sdc

# ----------------------------------------------------------------------------
# Setup by clock leaf flavour
# ----------------------------------------------------------------------------
# An input's pin register still short of setup after the ECO gets a later
# clock from its leaf buffer's slower flavour, LVT and then RVT, which
# share the SLVT layout, so no wire changes. Each swap delays the leaf's
# other registers too; it stays only while the worst hold at either corner
# keeps above the lesser of leaf_hold_floor_ps and its value before. On
# the ECO of run top_route_07 the LVT leaf of pointer_reg[14] gave it 4.6
# ps at SS and the RVT leaf of enabled_reg 12.8 ps, with no worse hold.
set leaf_setup_target_ps 2.0
set leaf_hold_floor_ps   3.0
set leaf_swapped [dict create]
set leaf_ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                -slack_max $leaf_setup_target_ps] {
  lappend leaf_ends [get_property $path endpoint]
}
foreach endpoint $leaf_ends {
  set register [sta::sta_to_db_pin $endpoint]
  if {$register eq "NULL"} continue
  set clock_iterm [[$register getInst] findITerm CLK]
  if {$clock_iterm eq "NULL"} continue
  set driver [flow_driver [$clock_iterm getNet]]
  if {$driver eq "" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
  set leaf   [[$driver getInst] getName]
  set master [get_property [get_cells $leaf] ref_name]
  if {[dict exists $leaf_swapped $leaf] || ![regexp {^(\S+)_ASAP7_75t_SL$} $master -> base]} continue
  set hold_floor [expr {min($leaf_hold_floor_ps, [worst_slack -min])}]
  set kept $master
  foreach vt {LVT RVT} {
    set slower ${base}_ASAP7_75t_[kit_cell_suffix $vt]
    replace_cell [get_cells $leaf] $slower
    if {[worst_slack -min] < $hold_floor} break
    set kept $slower
    if {[get_property $endpoint slack_max] >= $leaf_setup_target_ps} break
  }
  replace_cell [get_cells $leaf] $kept
  if {$kept ne $master} {
    dict set leaf_swapped $leaf [list $master $kept [get_full_name $endpoint] \
                                   [get_property $endpoint slack_max]]
  }
}
set handle [open $build_dir/reports/final_leaf_swaps.txt w]
dict for {leaf swap} $leaf_swapped {
  lassign $swap from to endpoint slack
  puts $handle [format "swap %s %s %s for %s setup %.1f" $leaf $from $to $endpoint $slack]
}
close $handle
utl::info FLW 99 "[dict size $leaf_swapped] clock leaf buffers took a slower flavour for setup"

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
flow_check_macros {R0 MY}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
flow_report_cells  $build_dir/reports/final_cells.txt $design_vts
flow_report_clock  $build_dir/reports/final_clock.txt $design_clock_port
flow_report_timing $build_dir/reports/final_timing.txt
