# ============================================================================
# place.tcl : corvus_sf global and detailed placement
# ============================================================================

flow_read_constraints flow/corvus_sf/flow.sdc

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Command ready
# ----------------------------------------------------------------------------
# command_ready follows command_data[1:0] in the same cycle, and that path
# has only the period less both command budgets (201 ps). Its gates and
# port buffers are held beside the command ports through global placement,
# so that neither end runs a wire to the queue; the queue's full flag has
# the whole cycle to reach them.
set command_in    [get_ports {command_valid command_data[*]}]
set through_cells {}
set through_ports {}
foreach path_end [find_timing_paths -from $command_in -to [get_ports command_ready] \
                    -group_path_count 1000 -endpoint_path_count 1000] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      lappend through_ports [get_full_name $pin]
    } else {
      lappend through_cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
}
set through_cells [lsort -unique $through_cells]
set through_ports [lsort -unique $through_ports]

set port_y {}
foreach name $through_ports {
  set box [[[flow_block] findBTerm $name] getBBox]
  lappend port_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set core    [[flow_block] getCoreArea]
set row     [expr {round($kit_row_height * [flow_dbu])}]
set site    [expr {round($kit_site_width * [flow_dbu])}]
set ready_y [expr {[tcl::mathop::+ {*}$port_y] / [llength $port_y]}]
set ready_y [expr {[$core yMin] + ($ready_y - [$core yMin]) / $row * $row}]
set ready_x [expr {[$core xMin] + 20 * $site}]
foreach name $through_cells {
  set inst [[flow_block] findInst $name]
  $inst setLocation $ready_x $ready_y
  $inst setPlacementStatus FIRM
  set ready_x [expr {$ready_x + [[$inst getMaster] getWidth] + 2 * $site}]
}
utl::info FLW 30 "[llength $through_cells] cells between [llength $through_ports] command ports"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The horizontal arm west of the column carries the AXI4 read data to the
# second-level cache; filled to the density of the rest, it overflows on
# M6. A partial blockage holds its cells to design_west_arm_density percent
# of its area through global placement only, and is removed before the
# cells are legalized.
set arm ""
if {$design_west_arm_density < 100} {
  set west  [[[flow_block] findInst u_part0] getBBox]
  set south [[[flow_block] findInst u_part2] getBBox]
  set arm [odb::dbBlockage_create [flow_block] [[[flow_block] getCoreArea] xMin] [$south yMax] \
    [$west xMax] [$west yMin]]
  $arm setMaxDensity $design_west_arm_density
  utl::info FLW 31 [format "west arm open to cells at %d%% through global placement" \
    $design_west_arm_density]
}

global_placement -timing_driven -routability_driven \
  -density $design_place_density

if {$arm ne ""} {
  odb::dbBlockage_destroy $arm
}
foreach name $through_cells {
  [[flow_block] findInst $name] setPlacementStatus PLACED
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
repair_design
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
flow_check_constrained
flow_check_macros {R0 MY MX R180}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
flow_report_cells  $build_dir/reports/place_cells.txt $design_vts
flow_report_timing $build_dir/reports/place_timing.txt
write_def $build_dir/place.def

# Functional mode: scan_en and test_mode held low
read_sdc flow/corvus_sf/func.sdc
flow_report_timing $build_dir/reports/place_timing_func.txt
