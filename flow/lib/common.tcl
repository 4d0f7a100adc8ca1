# ============================================================================
# common.tcl : OpenROAD views, stage databases and reports
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Cell Liberty goes first, so that the session's units are its ps and fF.
# The SRAMs' typical view stands in at every corner.
proc flow_read_libraries {corners vts macros} {
  source $::kit_dir/liberty_suppressions.tcl
  if {[llength $corners] == 1} {
    foreach lib [kit_cell_libs $corners $vts] {
      read_liberty $lib
    }
    foreach macro $macros {
      read_liberty [kit_macro_lib $macro]
    }
    foreach lib [flow_block_libs $corners] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_cell_libs $corner $vts] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macros {
      read_liberty -corner $corner [kit_macro_lib $macro]
    }
    foreach lib [flow_block_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Hardened blocks: design_block_views names each block's abstract and its
# Liberty, one file a corner, with %s for the corner.
proc flow_block_libs {corner} {
  set libs {}
  if {[info exists ::design_block_views]} {
    dict for {name views} $::design_block_views {
      lappend libs [format [dict get $views lib] $corner]
    }
  }
  return $libs
}

proc flow_read_lefs {vts macros} {
  read_lef $::kit_tech_lef
  foreach lef [kit_cell_lefs $vts] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [kit_macro_lef $macro]
  }
  if {[info exists ::design_block_views]} {
    dict for {name views} $::design_block_views {
      read_lef [dict get $views lef]
    }
  }
}

# A constraint that matches nothing stops the stage.
proc flow_read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-\d+\].* not found\.$} $messages line]} {
    utl::error FLW 20 "a constraint in $sdc matches nothing: $line"
  }
  source $::kit_layer_rc
  set_dont_use $::kit_dont_use

  # The kit estimates clock wires at 51 ohm/um; the tree runs on M5 at 19.
  if {[info exists ::design_clock_wire_layer]} {
    set_wire_rc -clock -layer $::design_clock_wire_layer
  }
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc flow_block {} {
  return [ord::get_db_block]
}

proc flow_dbu {} {
  return [[flow_block] getDbUnitsPerMicron]
}

proc flow_um {microns} {
  return [expr {round($microns * [flow_dbu])}]
}

proc flow_macros {} {
  set macros {}
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return [lsort -command flow_compare_names $macros]
}

proc flow_compare_names {first second} {
  return [string compare [$first getName] [$second getName]]
}

proc flow_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc flow_inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / [flow_dbu]}] \
               [expr {double([$box yMin] + [$box yMax]) / 2 / [flow_dbu]}]]
}

# Supply pins of a cell added by script, on the block's VDD and VSS
proc flow_connect_supplies {inst} {
  set block [flow_block]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {[$iterm getSigType] eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }
}

proc flow_is_physical {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every endpoint must be constrained.
proc flow_check_constrained {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*unconstrained endpoint.*$} $messages line]} {
    utl::error FLW 21 "timing: $line"
  }
}

# Macros lie inside the core, in an allowed orientation, apart.
proc flow_check_macros {orientations} {
  set core [[flow_block] getCoreArea]
  set boxes {}
  foreach inst [flow_macros] {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 22 "macro $name is not fixed"
    }
    if {[$inst getOrient] ni $orientations} {
      utl::error FLW 23 "macro $name stands [$inst getOrient], not one of $orientations"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 24 "macro $name leaves the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 25 "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Placed cells leave out taps, fill and decap; utilization counts cells,
# taps and macros over the core, without fill.
proc flow_report_cells {file vts} {
  set block  [flow_block]
  set dbu    [flow_dbu]
  set cells  0
  set flops  0
  set scan   0
  set gates  0
  set taps   0
  set fill   0
  set macros 0
  set cell_area  0.0
  set tap_area   0.0
  set fill_area  0.0
  set macro_area 0.0
  set by_vt [dict create]
  foreach vt $vts {
    dict set by_vt $vt 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    if {[flow_is_physical $inst]} {
      incr fill
      set fill_area [expr {$fill_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDFH* $name] || [string match DFF* $name]} {
      incr flops
    }
    if {[string match SDFH* $name]} {
      incr scan
    }
    if {[string match ICG* $name]} {
      incr gates
    }
    foreach vt $vts {
      if {[string match *_ASAP7_75t_[kit_cell_suffix $vt] $name]} {
        dict incr by_vt $vt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set die [$block getDieArea]

  set handle [open $file w]
  puts $handle [format "%-20s %10d" cells $cells]
  puts $handle [format "%-20s %10d" flops $flops]
  puts $handle [format "%-20s %10d" scan_flops $scan]
  puts $handle [format "%-20s %10d" clock_gates $gates]
  puts $handle [format "%-20s %10d" taps $taps]
  puts $handle [format "%-20s %10d" fill $fill]
  puts $handle [format "%-20s %10d" macros $macros]
  dict for {vt count} $by_vt {
    puts $handle [format "%-20s %10d %7.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  puts $handle [format "%-20s %10.1f" cell_area_um2 $cell_area]
  puts $handle [format "%-20s %10.1f" tap_area_um2 $tap_area]
  puts $handle [format "%-20s %10.1f" fill_area_um2 $fill_area]
  puts $handle [format "%-20s %10.1f" macro_area_um2 $macro_area]
  puts $handle [format "%-20s %10.1f" core_area_um2 $core_area]
  puts $handle [format "%-20s %10s" die_um [format "%.3f x %.3f" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]]
  if {$core_area > 0} {
    puts $handle [format "%-20s %10.1f%%" utilization \
      [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  }
  close $handle
  puts [exec cat $file]
}

# Setup and hold slack over all corners, then at each corner when there are
# several. Before the tree, hold is read against ideal clocks.
proc flow_report_timing {file} {
  set handle [open $file w]
  puts $handle [format "%-20s %10.1f" wns_ps [worst_slack -max]]
  puts $handle [format "%-20s %10.1f" tns_ps [total_negative_slack -max]]
  puts $handle [format "%-20s %10.1f" hold_wns_ps [worst_slack -min]]
  puts $handle [format "%-20s %10.1f" hold_tns_ps [total_negative_slack -min]]
  set scenes [sta::scenes]
  if {[llength $scenes] > 1} {
    foreach scene $scenes {
      foreach {check side} {setup max hold min} {
        puts $handle [format "%-20s %10.1f" ${check}_wns_ps_$scene \
          [worst_slack -$side -scene $scene]]
        puts $handle [format "%-20s %10.1f" ${check}_tns_ps_$scene \
          [total_negative_slack -$side -scene $scene]]
      }
    }
  }
  close $handle
  puts [exec cat $file]

  set base [file rootname $file]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $base.paths.txt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $base.hold_paths.txt
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -format end > $base.endpoints.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $base.electrical.txt
  flow_report_path_families $base.families.txt max
  flow_report_path_families $base.hold_families.txt min
}

# Failing endpoints by family: start and end with bit indices folded, so
# that one line stands for a bus or a register array.
proc flow_report_path_families {file side} {
  set worst [dict create]
  set count [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    if {[llength [get_pins -quiet $start]]} {
      set start [file dirname $start]
    }
    if {[llength [get_pins -quiet $end]]} {
      set end [file dirname $end]
    }
    set key "[regsub -all {\[\d+\]} $start {[*]}] -> [regsub -all {\[\d+\]} $end {[*]}]"
    set slack [get_property $path slack]
    dict incr count $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  set lines {}
  dict for {key slack} $worst {
    lappend lines [list $slack [dict get $count $key] $key]
  }
  set handle [open $file w]
  puts $handle [format "%10s %10s  %s" slack_ps endpoints "start -> end"]
  foreach line [lsort -real -index 0 $lines] {
    puts $handle [format "%10.1f %10d  %s" {*}$line]
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global route with the router's own congestion table kept as the overflow
# report; any overflow stops the stage.
proc flow_global_route {congestion_file overflow_file} {
  utl::teeStringBegin
  global_route -congestion_report_file $congestion_file -verbose
  set messages [utl::teeStringEnd]

  set handle [open $overflow_file w]
  set table 0
  set overflow ""
  foreach line [split $messages "\n"] {
    if {[string match "*Final congestion report*" $line]} {
      set table 1
    }
    if {$table} {
      puts $handle $line
      if {[regexp {^Total\s+.*\s(\d+)\s*$} $line -> overflow]} {
        set table 0
      }
    }
  }
  close $handle
  puts [exec cat $overflow_file]
  if {$overflow eq ""} {
    utl::error FLW 80 "global route: no congestion table in the router's output"
  }
  if {$overflow > 0} {
    utl::error FLW 81 "global route: $overflow overflow, see $congestion_file"
  }
}

# Congestion of the global route as a heat map, in a GUI session
proc flow_save_congestion_picture {file} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  set die [[flow_block] getDieArea]
  save_image -width 1200 -area [list \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $file
}

# Router markers by rule, from its own DRC report
proc flow_report_route_drc {drc_file summary_file} {
  set rules [dict create]
  set total 0
  if {[file exists $drc_file]} {
    set handle [open $drc_file]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*violation type:\s*(.*\S)} $line -> rule]} {
        dict incr rules $rule
        incr total
      }
    }
    close $handle
  }
  set handle [open $summary_file w]
  puts $handle [format "%-30s %8d" drc_markers $total]
  dict for {rule count} $rules {
    puts $handle [format "%-30s %8d" $rule $count]
  }
  close $handle
  puts [exec cat $summary_file]
}
