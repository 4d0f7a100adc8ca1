# ============================================================================
# eco.tcl : corvus_sf setup and hold fix after the route
# ============================================================================

source flow/corvus_sf/clock.tcl

# Extraction reorders every wire of the database and drops the router's
# patches, so the routed wires are set aside while it runs on copies of
# them, as in the partition's ECO stage.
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
# The SDC is read after the parasitics, so that the port budgets count
# from the register that sign-off would choose.
eco_read_parasitics $build_dir/eco_routed.spef
flow_read_constraints flow/corvus_sf/flow.sdc
flow_report_timing $build_dir/reports/eco_routed_timing.txt
report_top_clocks  $build_dir/reports/eco_routed_clocks.txt $design_clocked_corners

set eco_setup_margin_ps 4
set eco_hold_margin_ps  4
set registers [all_registers -data_pins]
set changes   [open $build_dir/reports/eco_changes.txt w]

# ----------------------------------------------------------------------------
# Partition tree on routed parasitics
# ----------------------------------------------------------------------------
# Routed, the partitions' clock pins see the clock 12 to 19 ps earlier than
# on the global route's parasitics, so the partitions' flops run ahead of
# the top's and their paths into the top miss hold. Delay buffers go in
# front of the partition root until the two means lie within the window.
# Their nets have no parasitics until routed, which adds well under 1 ps.
set_routing_layers -signal $design_global_layers -clock $design_global_clock_layers
dict for {layer adjustment} $design_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Total length of a net's guides, in um, for every signal net
proc eco_guide_lengths {} {
  set lengths [dict create]
  foreach net [[flow_block] getNets] {
    if {[$net isSpecial]} continue
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      incr length [$box maxDXDY]
    }
    dict set lengths [$net getName] [expr {double($length) / [flow_dbu]}]
  }
  return $lengths
}
set guides_before [eco_guide_lengths]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Late branches on routed parasitics
# ----------------------------------------------------------------------------
# The tree stage levels the top's branches on placement parasitics, with a
# delay buffer in front of the head of each early one (balance_top_branches
# in flow/corvus_sf/clock.tcl). Routed, ten such branches of run
# make_signoff_01 came 42 to 57 ps after the mean of the top's flops at SS,
# ahead of a gap of 17 ps to the next, and flat skew over all flops read
# 100.7 ps against the limit of 100. A branch whose latest flop lies more
# than half the top's skew share after that mean loses the delay buffer in
# front of its head, if its earliest flop then stays within half the share
# before the mean. The net above the head loses its wires and is routed
# again; until then it keeps its routed wire capacitance as a load.
proc eco_trim_late_branches {corner window changes} {
  worst_slack -max
  set heads [dict create]
  set times {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
    set time [dict get [flow_clock_arrival $pin max] $corner]
    lappend times $time
    set head [[flow_driver [$iterm getNet]] getInst]
    if {[dict exists $heads $head]} {
      lassign [dict get $heads $head] first last
      dict set heads $head [list [expr {min($first, $time)}] [expr {max($last, $time)}]]
    } else {
      dict set heads $head [list $time $time]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set scene [sta::cmd_scene]
  set trimmed 0
  dict for {head span} $heads {
    lassign $span first last
    if {$last <= $mean + $window} continue
    set input [$head findITerm [expr {[string match ICG* [[$head getMaster] getName]] ? "CLK" : "A"}]]
    set net   [$input getNet]
    set delay [[flow_driver $net] getInst]
    if {![string match clkbalance_* [$delay getName]] || [llength [$net getITerms]] != 2} {
      utl::warn FLW 95 [format "late branch %s (%.1f ps after the mean) has no delay buffer to take out" \
                          [$head getName] [expr {$last - $mean}]]
      continue
    }
    set above [[$delay findITerm A] getNet]
    set head_pin [get_pins [$head getName]/[[$input getMTerm] getName]]
    set gain [expr {[dict get [flow_clock_arrival $head_pin max] $corner]
                    - [dict get [flow_clock_arrival [get_pins [$delay getName]/A] max] $corner]}]
    if {$first - $gain < $mean - $window} {
      utl::warn FLW 96 [format "late branch %s kept: its earliest flop would lie %.1f ps before the mean" \
                          [$head getName] [expr {$mean - $first + $gain}]]
      continue
    }
    # Several heads can hang on one net: its capacitance is read once, while
    # its routed parasitics still stand.
    if {[$above getName] ni $::eco_trimmed_nets} {
      set wire_cap [expr {[[get_nets [$above getName]] wire_capacitance $scene max] * 1e15}]
      lappend ::eco_trimmed_nets [$above getName]
    } else {
      set wire_cap ""
    }
    set name [$delay getName]
    [$delay findITerm A] disconnect
    $input disconnect
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $input connect $above
    if {[$above getWire] ne "NULL"} { odb::dbWire_destroy [$above getWire] }
    if {$wire_cap ne ""} {
      set_load $wire_cap [get_nets [$above getName]]
    }
    puts $changes [format "remove %s before %s latest %.1f earliest %.1f mean %.1f gain %.1f" \
                     $name [$head getName] $last $first $mean $gain]
    incr trimmed
  }
  utl::info FLW 97 [format "%d late branches trimmed (mean %.1f ps, window %.1f ps)" \
                      $trimmed $mean $window]
}
set eco_trimmed_nets {}
eco_trim_late_branches [lindex $design_clocked_corners 0] [expr {$design_skew_ps / 2.0}] $changes
report_top_clocks $build_dir/reports/eco_trimmed_clocks.txt $design_clocked_corners

proc eco_tree_means {corner} {
  set times {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
    lappend times [dict get [flow_clock_arrival $pin max] $corner]
  }
  set top [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set insertion [partition_insertion_ps $corner]
  set times {}
  foreach inst [flow_macros] {
    if {[[$inst getMaster] getName] ne "corvus_part"} continue
    lappend times [expr {[dict get [flow_clock_arrival [get_pins "[$inst getName]/clk"] max] $corner] + $insertion}]
  }
  return [list $top [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

set corner    [lindex $design_clocked_corners 0]
set part_root [[flow_block] findInst clkbuf_partitions]
set delay_master [[ord::get_db] findMaster [lindex $design_clock_buffers end]]
set delays 0
for {set round 0} {$round < 4} {incr round} {
  lassign [eco_tree_means $corner] top partitions
  utl::info FLW 91 [format "partition tree round %d: top flops %.1f ps, partition flops %.1f ps" \
    $round $top $partitions]
  if {$top - $partitions <= $design_partition_window_ps} break
  incr delays
  set input [$part_root findITerm A]
  set delay [odb::dbInst_create [flow_block] $delay_master eco_clkdelay_$delays]
  set net   [odb::dbNet_create [flow_block] eco_clknet_delay_$delays]
  $net setSigType CLOCK
  [$delay findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $net
  [$delay findITerm Y] connect $net
  flow_connect_supplies $delay
  $delay setLocation {*}[$part_root getLocation]
  $delay setPlacementStatus PLACED
  puts $changes "insert eco_clkdelay_$delays [$delay_master getName] [$part_root getName]/A"
}
report_top_clocks $build_dir/reports/eco_balanced_clocks.txt $design_clocked_corners

# ----------------------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------------------
# Paths that start at an input port or leave a partition read later here
# than in flat timing through the hierarchy. The partition's view is one
# lumped clock load at the end of the top's wire (22.8 ps of wire into
# u_part2/clk at FF, with an 81 ps slew), and its arcs count the
# partition's own clock wire again: a path out of u_part2 read +10.1 ps
# here and -4.4 ps flat. The port budgets count from the mean arrival of
# the top's registers alone, and flat timing from every register's, the
# partitions' earlier ones included. After the first ECO of run
# top_route_03 these paths read +1.9 ps at the top's sign-off and -12.4 ps
# flat, so their endpoints are held to a larger margin than the rest.
set eco_boundary_hold_margin_ps 20
set boundary_starts [all_inputs -no_clocks]
set boundary_pins {}
foreach inst [flow_macros] {
  if {[[$inst getMaster] getName] ne "corvus_part"} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    lappend boundary_pins $pin
  }
}
# Hold cells on some loads of a partition's output take their load off
# that output, whose view then gives the other loads an earlier arrival, so
# the endpoints are collected again after each pass until none is short.
proc eco_hold_targets {registers margin boundary_margin boundary_starts boundary_pins} {
  set targets [dict create]
  foreach path [find_timing_paths -to $registers -path_delay min \
                  -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    dict set targets [get_full_name [get_property $path endpoint]] $margin
  }
  foreach selection [list [list -from $boundary_starts] [list -through $boundary_pins]] {
    foreach path [find_timing_paths {*}$selection -to $registers -path_delay min \
                    -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $boundary_margin] {
      dict set targets [get_full_name [get_property $path endpoint]] $boundary_margin
    }
  }
  return $targets
}

# An endpoint short of its margin gets delay cells in front of its D pin,
# one at a time while its setup slack can take them: a delay cell (about
# 45 ps at SS) with over 60 ps of setup slack, an RVT buffer (about 15 ps)
# with over 25 ps, and an SLVT buffer (about 12 ps) below that.
set slow_cell   [kit_cell HB1xp67 RVT]
set middle_cell [kit_cell BUFx2 RVT]
set fast_cell   [kit_cell BUFx2 SLVT]
set count 0

# A partition output short of the boundary margin first gets its delay
# cells right after its pin, one for all of its loads, while their setup
# slack allows. Its loads are mostly entry registers of a miss buffer, up
# to 16 on one output, with hundreds of ps of setup slack.
set output_cells 0
foreach pin $boundary_pins {
  for {set cells 0} {$cells < 3} {incr cells} {
    set hold [get_property $pin slack_min]
    if {$hold >= $eco_boundary_hold_margin_ps} break
    set setup [get_property $pin slack_max]
    if {$setup < 120.0} break
    set buffer [insert_buffer -buffer_cell $slow_cell -net [get_nets -of_objects $pin] \
                  -buffer_name eco_hold -net_name eco_hold_net]
    puts $changes [format "insert %s %s after %s hold %.1f setup %.1f margin %d" \
                     [get_full_name $buffer] $slow_cell [get_full_name $pin] $hold $setup \
                     $eco_boundary_hold_margin_ps]
    incr output_cells
  }
}
incr count $output_cells
utl::info FLW 94 "$output_cells hold cells inserted after partition outputs"

for {set pass 0} {$pass < 4} {incr pass} {
  set hold_targets [eco_hold_targets $registers $eco_hold_margin_ps \
                      $eco_boundary_hold_margin_ps $boundary_starts $boundary_pins]
  set short 0
  set added 0
  dict for {name margin} $hold_targets {
    set pin [get_pins $name]
    for {set cells 0} {$cells < 4} {incr cells} {
      set hold [get_property $pin slack_min]
      if {$hold >= $margin} break
      set setup [get_property $pin slack_max]
      if {$setup > 60.0} {
        set cell $slow_cell
      } elseif {$setup > 25.0} {
        set cell $middle_cell
      } elseif {$setup > 12.0 + $eco_setup_margin_ps || $cells == 0} {
        set cell $fast_cell
      } else {
        break
      }
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
                    -buffer_name eco_hold -net_name eco_hold_net]
      puts $changes [format "insert %s %s %s hold %.1f setup %.1f margin %d pass %d" \
                       [get_full_name $buffer] $cell $name $hold $setup $margin $pass]
      incr added
    }
    if {[get_property $pin slack_min] < $margin} {
      incr short
      puts $changes [format "short %s hold %.1f setup %.1f margin %d pass %d" \
                       $name [get_property $pin slack_min] [get_property $pin slack_max] $margin $pass]
    }
  }
  incr count $added
  utl::info FLW 90 "hold pass $pass: $added cells inserted at [dict size $hold_targets] endpoints, $short still short of their margin"
  if {$added == 0} break
}

# ----------------------------------------------------------------------------
# Slew on routed wires
# ----------------------------------------------------------------------------
# Drivers over the slew limit on the routed parasitics: a buffer takes the
# next drive strength of its flavour, and any other driver gets an SLVT
# buffer halfway along the wire to its far load.
#
# The drivers are chosen at 80% of the kit's 320 ps limit, since the
# detailed route below starts again from the guides and lays other wires:
# in run top_route_07, 19 pins that this step had not seen read up to 376
# ps at SS after it.
set_max_transition 256 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set_max_transition 320 [current_design]
set drivers [dict create]
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  if {[get_property $pin direction] ne "output"} {
    set pin [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$pin eq ""} continue
  }
  dict set drivers [get_full_name $pin] 1
}
set stronger {BUFx2 BUFx4f BUFx3 BUFx4f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx8 BUFx6f BUFx10}
set slew_cells {}
foreach name [dict keys $drivers] {
  set pin    [get_pins $name]
  set inst   [[sta::sta_to_db_pin $pin] getInst]
  set master [[$inst getMaster] getName]
  # A partition or SRAM output gets a buffer. The names are cleared first:
  # a macro's name doesn't match, and the last driver's base name, left
  # standing, once made a partition (u_part1) into a BUFx4f in run
  # make_signoff_04, and 709 endpoints behind it lost their clock.
  set base   ""
  set suffix ""
  regexp {^([A-Za-z0-9]+)_(ASAP7_75t_.*)$} $master -> base suffix
  if {![[$inst getMaster] isBlock] && [dict exists $stronger $base]} {
    set to [dict get $stronger $base]_$suffix
    $inst swapMaster [[ord::get_db] findMaster $to]
    lappend slew_cells $inst
    puts $changes "resize [$inst getName] $master $to"
  } else {
    set net   [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set far   [lindex $loads 0]
    set from  [flow_inst_center $inst]
    set best  0
    foreach load $loads {
      lassign [flow_inst_center [[sta::sta_to_db_pin $load] getInst]] x y
      set d [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      if {$d > $best} { set best $d; set far $load; set to_xy [list $x $y] }
    }
    set middle [list [expr {([lindex $from 0] + [lindex $to_xy 0]) / 2.0}] \
                     [expr {([lindex $from 1] + [lindex $to_xy 1]) / 2.0}]]
    set buffer [insert_buffer -buffer_cell [kit_cell BUFx4f SLVT] -load_pins $loads \
                  -location $middle -buffer_name eco_slew -net_name eco_slew_net]
    puts $changes "insert [get_full_name $buffer] [kit_cell BUFx4f SLVT] after $name"
  }
}
utl::info FLW 92 "[dict size $drivers] drivers over the slew limit mended"

# The new cells keep one site clear on each side: abutting the routed
# cells, they took the last access point of a neighbour's pin, and the
# detailed route then stopped with DRT-1231.
set statuses [dict create]
set moving {}
foreach inst [[flow_block] getInsts] {
  if {![string match eco_* [$inst getName]] && $inst ni $slew_cells} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    lappend moving [$inst getName]
  }
}
set_placement_padding -instances [get_cells $moving] -left 1 -right 1
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect

foreach inst [concat [[flow_block] getInsts]] {
  if {![string match eco_* [$inst getName]] && $inst ni $slew_cells} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

# The incremental route may move nets that the ECO did not touch, where
# its cells and nets overflow a channel: in run top_eco_01 it lengthened
# the guides of 130 nets by over half, one compare net of the read entries
# from 86 um to 728 um, and setup at SS fell to -1,963.6 ps after the
# detailed route. Every net whose guides grew by more than half and by
# over 20 um is listed.
set detours 0
set handle [open $build_dir/reports/eco_detours.txt w]
dict for {name length} [eco_guide_lengths] {
  if {![dict exists $guides_before $name]} continue
  set before [dict get $guides_before $name]
  if {$length > 1.5 * $before && $length > $before + 20.0} {
    puts $handle [format "%-60s %8.1f um -> %8.1f um" $name $before $length]
    incr detours
  }
}
close $handle
if {$detours} {
  utl::warn FLW 99 "global route: $detours nets' guides grew by over half (reports/eco_detours.txt)"
} else {
  utl::info FLW 99 "global route: no net's guides grew by over half"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Every signal and clock wire goes and the detailed route starts again
# from the guides. Over the routed wires, the router stopped on DRT-1231
# (a pin without an access point) at a pin that no new cell was near
# (entry_line_reg[317]/D in run top_route_06,
# u_slice_pointers1.low_full_q_reg[0]/SE in top_route_07). A second call
# in the same session, after that net's wires were destroyed, kept the 841
# violations of the stopped pass through all six iterations. As in the
# route stage, the router ends with its iteration 6, before the
# stubborn-tiles iterations that ran out of memory in run top_route_06.
set destroyed 0
foreach net [[flow_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 94 "$destroyed nets' wires destroyed ahead of the detailed route"

set_routing_layers -signal $design_signal_layers -clock $design_clock_layers
detailed_route -droute_end_iter 6 -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
flow_report_route_drc $build_dir/reports/eco_drc.rpt $build_dir/reports/eco_summary.txt
check_antennas -report_file $build_dir/reports/eco_antennas.txt

# The trimmed branches' nets are routed now, and their stand-in loads go.
foreach name $eco_trimmed_nets {
  set_load 0 [get_nets $name]
}
eco_read_parasitics $build_dir/eco.spef

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------
# On a path short of the setup margin, the RVT cells and then the LVT ones
# take the SLVT flavour, which shares their layout.
foreach vt {RVT LVT} {
  set from  _ASAP7_75t_[kit_cell_suffix $vt]
  set to    _ASAP7_75t_[kit_cell_suffix SLVT]
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $eco_setup_margin_ps] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set cell   [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match *$from $master] && ![string match *DFF* $master] && ![string match SDF* $master]} {
        dict set cells [get_full_name $cell] $master
      }
    }
  }
  dict for {name master} $cells {
    set faster [string range $master 0 end-[string length $from]]$to
    replace_cell [get_cells $name] $faster
    puts $changes "swap $name $master $faster"
  }
}
close $changes

flow_check_constrained
flow_report_cells  $build_dir/reports/eco_cells.txt $design_vts
flow_report_clock  $build_dir/reports/eco_clock.txt $design_clock_port
report_top_clocks  $build_dir/reports/eco_clocks.txt $design_clocked_corners
flow_report_timing $build_dir/reports/eco_timing.txt
