# ============================================================================
# floorplan.tcl : corvus_sf outline, partitions, spine macros, pins and taps
# ============================================================================

# ----------------------------------------------------------------------------
# Scan flops and constraints
# ----------------------------------------------------------------------------
swap_scan_flops scan_en
flow_read_constraints flow/corvus_sf/flow.sdc
flow_check_constrained

# ----------------------------------------------------------------------------
# Objects
# ----------------------------------------------------------------------------
proc find_one {master pattern} {
  set found {}
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc master_um {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / [flow_dbu]}] \
               [expr {double([$master getHeight]) / [flow_dbu]}]]
}

set partitions [dict create]
foreach index {0 1 2 3} {
  dict set partitions $index [find_one corvus_part u_part$index]
}

# Spine column, north to south
set queue_high [find_one fakeram7_128x64 *u_command_queue*u_queue_high*]
set queue_low  [find_one fakeram7_128x64 *u_command_queue*u_queue_low*]
set l2_way1    [find_one fakeram_256x64  *u_l2_cache*u_way1*]
set l2_tags    [find_one fakeram_256x64  *u_l2_cache*u_tags*]
set l2_way0    [find_one fakeram_256x64  *u_l2_cache*u_way0*]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Every channel is at most 12 um wide, and is a whole number of sites
# across and of rows high. Macros sit on a 2.16 um grid in y, a whole
# number of rows and of M4 tracks, so their left-edge pins are on track.
set site_width $kit_site_width
set row_height $kit_row_height
set grid       2.16
set channel    12.0
set channel_x  [expr {floor($channel / $site_width) * $site_width}]
set channel_y  [expr {floor($channel / $row_height) * $row_height}]

lassign [master_um [dict get $partitions 0]] part_width part_height
lassign [master_um $l2_tags] column_width l2_height
set queue_height [lindex [master_um $queue_high] 1]

# West partitions, spine column, east partitions
set west_x   $channel_x
set column_x [expr {$west_x + $part_width + $channel_x}]
set east_x   [expr {floor(($column_x + $column_width + $channel) / $site_width) * $site_width}]
set die_x    [expr {$east_x + $part_width + $channel_x}]

# South partitions, horizontal arm, north partitions
set south_y  $channel_y
set north_y  [expr {$south_y + $part_height + $channel_y}]
set die_y    [expr {$north_y + $part_height + $channel_y}]
utl::info FLW 20 [format "partition %.3f x %.3f um, die %.3f x %.3f um" \
  $part_width $part_height $die_x $die_y]

# Rows stop two rows short of the north and south edges, so that the outer
# rails' vias clear the slice port pins there.
set margin_x [expr {5 * $site_width}]
set margin_y [expr {2 * $row_height}]
initialize_floorplan \
  -die_area  [list 0 0 $die_x $die_y] \
  -core_area [list $margin_x $margin_y [expr {$die_x - $margin_x}] [expr {$die_y - $margin_y}]] \
  -site      $kit_site
source $kit_tracks
set_routing_layers -signal $design_signal_layers -clock $design_clock_layers

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# One abstract in four orientations: each partition's own north edge
# (request, verdict and maintenance pins) faces the die's north or south
# edge, and its own east edge (spine pins) faces the vertical arm.
set placements [dict create \
  0 [list $west_x $north_y R0] \
  1 [list $east_x $north_y MY] \
  2 [list $west_x $south_y MX] \
  3 [list $east_x $south_y R180]]
dict for {index placement} $placements {
  lassign $placement x y orientation
  set inst [dict get $partitions $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Spine macros
# ----------------------------------------------------------------------------
# One column in the vertical arm. The L2 tags sit across the horizontal
# arm with a data way on either side, so the crossing's arbiter reaches all
# three. The command queue stands at the north end, where the command bus
# arrives along the north channel. All are R0, with their left-edge pins
# toward the west channel, the side of the AXI4 and command ports.
set crossing_y [expr {$south_y + $part_height + $channel_y / 2}]
set tags_y     [expr {round(($crossing_y - $l2_height / 2) / $grid) * $grid}]
set l2_pitch   [expr {ceil($l2_height / $grid) * $grid}]
set queue_top  [expr {floor(($die_y - $channel_y) / $grid) * $grid}]
# The command-queue pair keeps one grid step apart: abutting, the upper
# SRAM's read_data[0] pin lay within M4 spacing of the lower one's
# obstruction (run top_route_02).
set queue_pitch [expr {ceil($queue_height / $grid) * $grid + $grid}]
set column [list \
  $l2_way0    [expr {$tags_y - $l2_pitch}] \
  $l2_tags    $tags_y \
  $l2_way1    [expr {$tags_y + $l2_pitch}] \
  $queue_low  [expr {$queue_top - $queue_height - $queue_pitch}] \
  $queue_high [expr {$queue_top - $queue_height}]]
foreach {inst y} $column {
  place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation R0
  $inst setPlacementStatus FIRM
}
flow_check_macros {R0 MY MX R180}

# ----------------------------------------------------------------------------
# Channel widths
# ----------------------------------------------------------------------------
proc box_um {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {double($value) / [flow_dbu]}}]
}

lassign [box_um [dict get $partitions 0]] nw_lx nw_ly nw_ux nw_uy
lassign [box_um [dict get $partitions 1]] ne_lx ne_ly ne_ux ne_uy
lassign [box_um [dict get $partitions 2]] sw_lx sw_ly sw_ux sw_uy
lassign [box_um [dict get $partitions 3]] se_lx se_ly se_ux se_uy
lassign [box_um $l2_tags] column_lx column_ly column_ux column_uy

set channels [dict create \
  west_edge        [expr {min($nw_lx, $sw_lx)}] \
  east_edge        [expr {$die_x - max($ne_ux, $se_ux)}] \
  south_edge       [expr {min($sw_ly, $se_ly)}] \
  north_edge       [expr {$die_y - max($nw_uy, $ne_uy)}] \
  arm_west         [expr {$column_lx - max($nw_ux, $sw_ux)}] \
  arm_east         [expr {min($ne_lx, $se_lx) - $column_ux}] \
  horizontal_arm   [expr {min($nw_ly, $ne_ly) - max($sw_uy, $se_uy)}]]

# The vertical arm is as wide as the macro column and its two channels.
# Along the parts of the arm that hold no macro (its south end and the gap
# below the command queue) that whole width is open.
set arm_open [expr {min($ne_lx, $se_lx) - max($nw_ux, $sw_ux)}]

set handle [open $build_dir/reports/floorplan_channels.txt w]
dict for {name width} $channels {
  puts $handle [format "%-20s %8.3f um" $name $width]
}
puts $handle [format "%-20s %8.3f um" arm_without_macro $arm_open]
close $handle
puts [exec cat $build_dir/reports/floorplan_channels.txt]
dict for {name width} $channels {
  if {$width > $channel + 1e-6 || $width <= 0} {
    error "floorplan: channel $name is [format %.3f $width] um wide"
  }
}

# ----------------------------------------------------------------------------
# Slice ports
# ----------------------------------------------------------------------------
# Each slice port lands on the die edge straight above (partitions 0 and
# 1) or below (2 and 3) the partition pin that it feeds, so the channel
# wire runs straight across.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / [flow_dbu]}] \
               [expr {double([$box yMin] + [$box yMax]) / 2 / [flow_dbu]}]]
}

set slice_ports {req valid req ready req data verdict valid verdict ready verdict data
                 maint valid maint data maint credit}
dict for {index inst} $partitions {
  set edge_y [expr {$index < 2 ? $die_y : 0}]
  foreach {interface signal} $slice_ports {
    set pattern [format {^%s%d_%s(\[\d+\])?$} $interface $index $signal]
    foreach bterm [[flow_block] getBTerms] {
      set name [$bterm getName]
      if {![regexp $pattern $name -> bit]} continue
      set iterm [$inst findITerm ${interface}_$signal$bit]
      if {$iterm eq "NULL"} {
        error "floorplan: [$inst getName] has no pin ${interface}_$signal$bit"
      }
      lassign [pin_center $iterm] x
      place_pin -pin_name $name -layer M5 -location [list $x $edge_y] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    }
  }
}

# ----------------------------------------------------------------------------
# West edge ports
# ----------------------------------------------------------------------------
# The clock enters at the southwest corner. North to south: the command
# bus, which runs along the north channel to the queue, completions, then
# the AXI4 read channel centred on the horizontal arm, which carries its
# data to the L2, then the ring and the scan and reset ports.
place_pin -pin_name clk -layer M4 -location {0 1.0} -pin_size {0.192 0.024} \
  -force_to_die_boundary

proc west_span {from to} {
  return [format "left:%.3f-%.3f" $from $to]
}

set_io_pin_constraint -region [west_span [expr {$die_y - 16}] [expr {$die_y - 0.5}]] \
  -pin_names [get_ports {command_valid command_ready command_data[*]}]
set_io_pin_constraint -region [west_span [expr {$die_y - 26}] [expr {$die_y - 17}]] \
  -pin_names [get_ports {completion_valid completion_ready completion_data[*]}]
set_io_pin_constraint -region [west_span [expr {$crossing_y - 7}] [expr {$crossing_y + 9}]] \
  -pin_names [get_ports {axi_rvalid axi_rready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set_io_pin_constraint -region [west_span [expr {$crossing_y - 17}] [expr {$crossing_y - 8}]] \
  -pin_names [get_ports {axi_ar*}]
set_io_pin_constraint -region [west_span [expr {$crossing_y - 33}] [expr {$crossing_y - 19}]] \
  -pin_names [get_ports {ring_*}]
set_io_pin_constraint -region [west_span [expr {$crossing_y - 41}] [expr {$crossing_y - 34}]] \
  -pin_names [get_ports {rst_n scan_en test_mode scan_in[*] scan_out[*]}]

foreach bus {command_data completion_data axi_rdata axi_araddr ring_in_data ring_out_data} {
  set_io_pin_constraint -group -order -pin_names [get_ports "$bus\[*\]"]
}

place_pins -hor_layers M4 -ver_layers M5 \
  -exclude top:* -exclude bottom:* -exclude right:* \
  -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps, end caps and ties
# ----------------------------------------------------------------------------
tapcell \
  -distance       $kit_tap_distance \
  -tapcell_master $kit_tap_cell \
  -endcap_master  $kit_tap_cell \
  -halo_width_x   $design_macro_halo \
  -halo_width_y   $design_macro_halo

# One tie cell for each load, beside it
set tie_vt [lindex $design_vts 0]
foreach {cell pin} [list [kit_cell TIEHIx1 $tie_vt] H [kit_cell TIELOx1 $tie_vt] L] {
  if {[llength [get_cells -quiet -filter "ref_name == $cell" *]]} {
    set library [get_name [get_property [get_lib_cells $cell] library]]
    repair_tie_fanout -separation 1 $library/$cell/$pin
  }
}

flow_report_cells $build_dir/reports/floorplan_cells.txt $design_vts
