# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set block_name $::env(BLOCK)
set database   $::env(DB)
source flow/kit/asap7.tcl
source flow/$block_name/setup.tcl

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
if {[info exists ::env(MUTATE)]} {
  source $::env(MUTATE)
}

set failures 0
set passes   0
proc verdict {name passed detail} {
  global failures passes
  if {$passed} {
    puts [format "PASS  %-22s %s" $name $detail]
    incr passes
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Targets by block
# ----------------------------------------------------------------------------
# Pin sides name the edge of the block's own outline. The partition's west
# and south edges carry no pins.
set targets [dict create \
  corvus_part [dict create \
    top_layer    M6 \
    utilization  0.54 \
    scan_chains  2 \
    pin_sides    {req_* N verdict_* N maint_* N clk E rst_n E tracker_* E miss_* E
                  fill_* E config_* E scan_* E test_mode E}] \
  corvus_sf [dict create \
    top_layer    M7 \
    utilization  1.00 \
    scan_chains  10 \
    pin_sides    {req0_* N req1_* N verdict0_* N verdict1_* N maint0_* N maint1_* N
                  req2_* S req3_* S verdict2_* S verdict3_* S maint2_* S maint3_* S
                  axi_* W command_* W completion_* W ring_* W scan_* W test_mode W
                  rst_n W}]]
set target [dict get $targets $block_name]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_signal [lindex [split $design_signal_layers -] end]
set top_clock  [lindex [split $design_clock_layers -] end]
verdict routing_layers \
  [expr {$top_signal eq [dict get $target top_layer] && $top_clock eq [dict get $target top_layer]}] \
  "signal to $top_signal, clock to $top_clock, limit [dict get $target top_layer]"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set core       [$block getCoreArea]
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
set used       0.0
set macros     {}
set cells      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *FILLER* [$master getName]]
      || [string match *DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
  }
}
set utilization [expr {$used / $core_area}]
verdict utilization [expr {$utilization <= [dict get $target utilization]}] \
  [format "%.1f%% of the core, limit %.0f%% at the routed stage" \
     [expr {100 * $utilization}] [expr {100 * [dict get $target utilization]}]]

if {$block_name eq "corvus_part"} {
  set aspect [expr {[um [$core dx]] / [um [$core dy]]}]
  verdict near_square [expr {$aspect > 0.9 && $aspect < 1.1}] [format "core aspect %.3f" $aspect]
}

# ----------------------------------------------------------------------------
# Macros: orientation, pins toward the logic, keep-outs
# ----------------------------------------------------------------------------
# fakeram pins sit on the macro's left edge in R0, so R0 faces west and MY
# faces east. The side the pins face must not be the core's edge.
foreach inst $macros {
  set name   [$inst getName]
  set orient [$inst getOrient]
  set box    [$inst getBBox]
  verdict "orientation $name" [expr {$orient in {R0 MY}}] $orient
  if {$orient eq "R0"} {
    set clearance [expr {[um [$box xMin]] - [um [$core xMin]]}]
  } else {
    set clearance [expr {[um [$core xMax]] - [um [$box xMax]]}]
  }
  verdict "pins_to_logic $name" [expr {$clearance >= 2.0}] \
    [format "%.2f um between the pin edge and the core edge" $clearance]
  set keep [expr {round($design_macro_halo * $dbu)}]
  set lx [expr {[$box xMin] - $keep}]
  set ly [expr {[$box yMin] - $keep}]
  set ux [expr {[$box xMax] + $keep}]
  set uy [expr {[$box yMax] + $keep}]
  set inside 0
  foreach other $cells {
    set cell [$other getBBox]
    if {[$cell xMax] > $lx && [$cell xMin] < $ux && [$cell yMax] > $ly && [$cell yMin] < $uy} {
      incr inside
    }
  }
  verdict "keep_out $name" [expr {$inside == 0}] \
    [format "%d cells within %.2f um" $inside $design_macro_halo]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
set die [$block getDieArea]
proc side_of {box die} {
  set distances [dict create \
    W [expr {abs([$box xMin] - [$die xMin])}] \
    E [expr {abs([$die xMax] - [$box xMax])}] \
    S [expr {abs([$box yMin] - [$die yMin])}] \
    N [expr {abs([$die yMax] - [$box yMax])}]]
  set nearest W
  dict for {side distance} $distances {
    if {$distance < [dict get $distances $nearest]} {
      set nearest $side
    }
  }
  return $nearest
}

set wrong {}
set placed 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want ""
  foreach {pattern side} [dict get $target pin_sides] {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set boxes [$bterm getBBox]
  if {$want eq ""} {
    lappend wrong "$name has no side"
    continue
  }
  set got [side_of $boxes $die]
  incr placed
  if {$got ne $want} {
    lappend wrong "$name on $got, wants $want"
  }
}
verdict pin_sides [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "$placed pins on their edges"}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set plain {}
set scan  0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDF* $master]} {
    incr scan
  }
}
verdict scan_flops [expr {[llength $plain] == 0 && $scan > 0}] \
  "$scan scan flops, [llength $plain] plain"

set chains [llength [lsearch -all -inline [lmap b [$block getBTerms] {$b getName}] scan_in*]]
verdict scan_ports [expr {$chains == [dict get $target scan_chains]}] \
  "$chains scan inputs, [dict get $target scan_chains] chains planned"

puts [format "floorplan: %d passed, %d failed" $passes $failures]
if {$failures} {
  exit 1
}
exit 0
