# ============================================================================
# eco.tcl : corvus_part setup and hold fix after the route
# ============================================================================

# Extraction reorders every wire and drops the router's patches, so the
# routed wires are set aside while it runs on copies of them. Its results
# leave the database once the timer has them.
proc eco_read_parasitics {spef} {
  set routed [dict create]
  foreach net [[flow_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      [odb::dbWire_create $net] append $wire
      dict set routed $net $wire
    }
  }
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
  dict for {net wire} $routed {
    odb::dbWire_destroy [$net getWire]
    $wire attach $net
  }
  [flow_block] destroyParasitics [[flow_block] getNets]
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
eco_read_parasitics $build_dir/eco_routed.spef

# The port budgets count from the register nearest the mean clock arrival,
# chosen from the timing when the SDC is read. Read after the parasitics,
# the choice lands within about 2 ps of sign-off's at both corners; read
# before them, as the other stages do, it lands 8.5 ps early at SS and
# 4.8 ps early at FF.
flow_read_constraints flow/corvus_part/flow.sdc
flow_report_timing $build_dir/reports/eco_routed_timing.txt

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
# Sign-off read setup about 2 ps and hold under 1 ps better than this
# session in run part_eco_01, but hold 5 ps worse at SS in run
# top_route_06 (tracker_load_last[37]: -0.1 ps against +4.9 ps here).
set eco_setup_margin_ps 4
set eco_hold_margin_ps  8

set registers [all_registers -data_pins]
set changes   [open $build_dir/reports/eco_changes.txt w]

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $design_signal_layers -clock $design_clock_layers
dict for {layer adjustment} $design_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Late clocks for pin registers short of setup
# ----------------------------------------------------------------------------
# A pin register whose input path misses the setup margin at SS because its
# clock comes early gets an SLVT buffer in front of its clock pin, one at a
# time, while its input's hold at either corner, the setup of the paths
# that it starts, and its clock's distance from the mean arrival all keep
# their margins. On the routed parasitics of run top_route_06, the six pin
# registers that sign-off found 0.5 to 3.8 ps short of setup gained 9 to
# 12 ps of setup at SS each from an SLVT BUFx2 and lost 5 to 9 ps of hold
# at FF and 11 to 14 ps at SS; an RVT one gained 17 to 21 ps but left
# u_tracker.retire_valid_reg 0.6 ps of hold at SS. That run's RVT buffers
# were all taken out again for hold. In run
# top_route_06, config_clear's register, 90 um from its pin and clocked 27
# ps before the mean, missed setup by 36 ps with 34 ps of hold and 518 ps
# of setup on its own paths. Sign-off holds port registers within 58.8 ps
# of the mean arrival at every corner; these stay within skew_limit_ps
# after it at SS. Their clock nets are routed again below.
source flow/lib/clock.tcl
set skew_cell     [kit_cell BUFx2 SLVT]
# The hold left after a clock buffer: below the D-side margin, since a
# hold buffer on the input would take back the setup that the clock gave.
set skew_hold_margin_ps 4.0
set skew_limit_ps 40.0
set skew_corner   [lindex $design_clocked_corners 0]

proc eco_mean_arrival {corner} {
  worst_slack -max
  set times {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set arrival [flow_clock_arrival $pin max]
    if {[dict exists $arrival $corner]} {
      lappend times [dict get $arrival $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc eco_worst_from {inst} {
  set slack 1e9
  foreach path [find_timing_paths -from $inst -path_delay max \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
  }
  return $slack
}

set skew_ends {}
foreach path [find_timing_paths -from [all_inputs] -to $registers -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $eco_setup_margin_ps] {
  lappend skew_ends [get_full_name [get_property $path endpoint]]
}

# First, a pin register that misses setup, lies over move_distance_um from
# the cell that drives its D pin, and whose own paths have over
# move_onward_ps of setup moves next to that cell: placement had pulled
# such registers toward their loads (config_clear's register sat 64 um from
# its driver, behind 16 ps of wire, in run top_route_06). The legalizer and
# the incremental route below take them with the new cells. Their nets
# keep their routed parasitics until the route, so they get no clock
# buffer here; the shorter wire gives their input hold back about what it
# takes from setup, and they had 34 ps of hold to spare.
set move_onward_ps   200.0
set move_distance_um 20.0
set eco_moved {}
foreach name $skew_ends {
  set pin  [get_pins $name]
  set cell [get_cells -of_objects $pin]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set driver [flow_driver [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver eq ""} continue
  lassign [flow_inst_center $inst] x0 y0
  lassign [flow_inst_center [$driver getInst]] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) < $move_distance_um} continue
  if {[eco_worst_from $cell] < $move_onward_ps} continue
  set from [$inst getLocation]
  set to   [[$driver getInst] getLocation]
  $inst setLocation {*}$to
  $inst setPlacementStatus PLACED
  lappend eco_moved $inst
  puts $changes [format "move %s from %.2f %.2f to %.2f %.2f beside %s setup %.1f" \
                   [$inst getName] [expr {[lindex $from 0] / 1000.0}] [expr {[lindex $from 1] / 1000.0}] \
                   [expr {[lindex $to 0] / 1000.0}] [expr {[lindex $to 1] / 1000.0}] \
                   [[$driver getInst] getName] [get_property $pin slack_max]]
}
utl::info FLW 81 "[llength $eco_moved] pin registers moved beside their drivers"

# A moved register takes its clock from the leaf net of the nearest
# unmoved register on a leaf of the same branch (the leaf buffer's name
# without its number), so that its clock wire stays as short as its
# neighbours'. In run top_route_06 clear_reg kept its old leaf, 75 um
# away: its clock pin read 75 ps of slew at TT (the limit is 60) and its
# input 13.6 ps short of hold at FF. Moved onto the leaf of its neighbour
# configured_reg, it read +11.9 ps of setup at SS and +6.9 ps of hold at
# FF on that run's routed parasitics.
proc eco_leaf_family {net} {
  set driver [flow_driver $net]
  if {$driver eq ""} { return "" }
  return [regsub {_leaf_[0-9]+_} [[$driver getInst] getName] {_leaf_*_}]
}
set eco_clock_nets {}
foreach inst $eco_moved {
  set clock_iterm [$inst findITerm CLK]
  set old_net [$clock_iterm getNet]
  set family  [eco_leaf_family $old_net]
  lassign [flow_inst_center $inst] x0 y0
  set best ""
  set best_distance 1e9
  foreach other [[flow_block] getInsts] {
    if {$other in $eco_moved} continue
    set other_clock [$other findITerm CLK]
    if {$other_clock eq "NULL"} continue
    set net [$other_clock getNet]
    if {$net eq "NULL" || [eco_leaf_family $net] ne $family} continue
    lassign [flow_inst_center $other] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq "" || $best eq $old_net} continue
  $clock_iterm disconnect
  $clock_iterm connect $best
  lappend eco_clock_nets $old_net $best
  puts $changes [format "clock %s from %s to %s, %.1f um from its nearest register" \
                   [$inst getName] [$old_net getName] [$best getName] $best_distance]
}

set mean_arrival [eco_mean_arrival $skew_corner]
set skewed 0
set skew_pins [dict create]
foreach name $skew_ends {
  set pin  [get_pins $name]
  set cell [get_cells -of_objects $pin]
  if {[[sta::sta_to_db_pin $pin] getInst] in $eco_moved} continue
  set clock_pin [get_pins [get_full_name $cell]/CLK]
  for {set cells 0} {$cells < 4} {incr cells} {
    set setup [get_property $pin slack_max]
    if {$setup >= $eco_setup_margin_ps} break
    set hold    [get_property $pin slack_min]
    set onward  [eco_worst_from $cell]
    set arrival [dict get [flow_clock_arrival $clock_pin max] $skew_corner]
    if {$hold < $skew_hold_margin_ps + 5.0 || $onward < $eco_setup_margin_ps + 20.0
        || $arrival + 16.0 > $mean_arrival + $skew_limit_ps} {
      puts $changes [format "keep %s setup %.1f hold %.1f onward %.1f clock %.1f mean %.1f" \
                       $name $setup $hold $onward $arrival $mean_arrival]
      break
    }
    set buffer [insert_buffer -buffer_cell $skew_cell -load_pins $clock_pin \
                  -buffer_name eco_skew -net_name eco_skew_net]
    set inst [[flow_block] findInst [get_full_name $buffer]]
    set net  [[$inst findITerm Y] getNet]
    $net setSigType CLOCK
    # A buffer that leaves the input short of hold comes out again.
    if {[get_property $pin slack_min] < $skew_hold_margin_ps} {
      set above  [[$inst findITerm A] getNet]
      set iterm  [sta::sta_to_db_pin $clock_pin]
      $iterm disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      $iterm connect $above
      puts $changes [format "undo %s hold %.1f" $name [get_property $pin slack_min]]
      break
    }
    puts $changes [format "insert %s %s %s setup %.1f hold %.1f onward %.1f clock %.1f mean %.1f" \
                     [$inst getName] $skew_cell [get_full_name $clock_pin] \
                     $setup $hold $onward $arrival $mean_arrival]
    incr skewed
    dict set skew_pins $name 1
  }
}
utl::info FLW 80 "$skewed clock buffers in front of [llength $skew_ends] pin registers short of setup"

# ----------------------------------------------------------------------------
# Hold at FF and SS
# ----------------------------------------------------------------------------
# A pin register that misses the hold margin gets an SLVT buffer in front
# of its D pin. Routed, such a buffer adds 7 to 12 ps at FF for 8 to 15 ps
# at SS, where an RVT input buffer would add 3 ps at FF for 11 ps at SS.
# The buffers and their nets take different names, because the netlist
# and the SPEF share one name space.
set eco_hold_buffer [kit_cell BUFx2 SLVT]
set hold_pins       {}
# A register that took a late clock above keeps the smaller hold margin
# that the clock buffer was held to.
foreach path [find_timing_paths -from [all_inputs] -to $registers -path_delay min \
                -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $eco_hold_margin_ps] {
  set endpoint [get_property $path endpoint]
  if {[dict exists $skew_pins [get_full_name $endpoint]]
      && [get_property $path slack] >= $skew_hold_margin_ps} continue
  lappend hold_pins $endpoint
}
foreach pin $hold_pins {
  set buffer [insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin \
                -buffer_name eco_hold -net_name eco_hold_net]
  puts $changes "insert [get_full_name $buffer] $eco_hold_buffer [get_full_name $pin]"
}

# Only the new buffers move: every other cell is locked around the
# legalization and gets its own status back after it.
set statuses [dict create]
foreach inst [[flow_block] getInsts] {
  if {![string match eco_* [$inst getName]] && $inst ni $eco_moved} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect

# Both nets of each new buffer are routed again, and the old and new
# clock nets of the moved registers.
foreach inst [[flow_block] getInsts] {
  if {![string match eco_* [$inst getName]] && $inst ni $eco_moved} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach net $eco_clock_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $build_dir/reports/eco_drc.rpt \
  -verbose 1
flow_report_route_drc $build_dir/reports/eco_drc.rpt $build_dir/reports/eco_summary.txt
check_antennas -report_file $build_dir/reports/eco_antennas.txt

eco_read_parasitics $build_dir/eco.spef

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------
# On a path from an input that misses the setup margin, the RVT cells and
# then, where that is not enough, the LVT ones take the SLVT flavour. Most
# are the flow's RVT hold buffers: SLVT gains 14 ps at SS for 4 ps at FF.
# The flavours share the layout, so the swaps need no routing and are
# chosen on the routed parasitics, the new buffers' wires included.
foreach vt {RVT LVT} {
  set from  _ASAP7_75t_[kit_cell_suffix $vt]
  set to    _ASAP7_75t_[kit_cell_suffix SLVT]
  set cells [dict create]
  foreach path [find_timing_paths -from [all_inputs] -to $registers -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $eco_setup_margin_ps] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set cell   [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match *$from $master]} {
        dict set cells [get_full_name $cell] $master
      }
    }
    # The capturing register too: an SLVT scan flop's setup time is shorter.
    set cell   [get_cells -of_objects [get_property $path endpoint]]
    set master [get_property $cell ref_name]
    if {[string match *$from $master]} {
      dict set cells [get_full_name $cell] $master
    }
  }
  dict for {name master} $cells {
    set faster [string range $master 0 end-[string length $from]]$to
    replace_cell [get_cells $name] $faster
    puts $changes "swap $name $master $faster"
  }
}
# ----------------------------------------------------------------------------
# Hold by flavour
# ----------------------------------------------------------------------------
# The hold buffers above were chosen on the parasitics from before this
# stage's route, and the nets that it routes again can come out otherwise
# (in run top_route_06, clear_reg's clock wire grew to 75 um and its input
# read -13.6 ps of hold at FF in sign-off). On an endpoint still short of
# post_hold_margin_ps, the data path's SLVT and LVT cells, endpoint first,
# take the RVT flavour, which shares their layout and wires, while the
# worst setup slack through the cell stays above post_setup_margin_ps.
# Registers and clock gates keep their flavour.
set post_hold_margin_ps  3.0
set post_setup_margin_ps 12.0
set rvt_suffix _ASAP7_75t_[kit_cell_suffix RVT]
# A swap rebuilds the timing graph's edges, and a path found before it
# then crashes OpenROAD when read: every path's endpoint and output pins
# are taken down by name first, and found again by name after each swap.
set hold_paths {}
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                -slack_max $post_hold_margin_ps] {
  set pins {}
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    lappend pins [get_full_name $pin]
  }
  lappend hold_paths [get_full_name [get_property $path endpoint]] $pins
}
foreach {endpoint_name pin_names} $hold_paths {
  foreach name $pin_names {
    if {[get_property [sta::find_pin $endpoint_name] slack_min] >= $post_hold_margin_ps} break
    set pin    [sta::find_pin $name]
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]} continue
    if {![regexp {^(\S+)_ASAP7_75t_(L|SL)$} $master -> base]} continue
    if {[get_property $pin slack_max] < $post_setup_margin_ps} continue
    replace_cell $cell $base$rvt_suffix
    puts $changes [format "hold swap %s %s %s for %s" [get_full_name $cell] $master \
                     $base$rvt_suffix $endpoint_name]
  }
  set slack [get_property [sta::find_pin $endpoint_name] slack_min]
  if {$slack < $post_hold_margin_ps} {
    puts $changes [format "hold short %s %.1f" $endpoint_name $slack]
  }
}
close $changes

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
flow_check_constrained
flow_report_cells  $build_dir/reports/eco_cells.txt $design_vts
flow_report_clock  $build_dir/reports/eco_clock.txt $design_clock_port
flow_report_timing $build_dir/reports/eco_timing.txt
