# ============================================================================
# check_targets.tcl : SLVT share, utilization and top channel widths
# ============================================================================

set level    $::env(LEVEL)
set database $::env(DB)
source flow/kit/asap7.tcl
source flow/$level/setup.tcl

set slvt_limit         0.28
set utilization_target 0.54
set utilization_margin 0.02
set channel_limit      12.0

set checks [dict create \
  corvus_part {slvt_share utilization} \
  corvus_sf   {slvt_share channels}]

set failures 0
set passes   0
proc verdict {name passed detail} {
  global failures passes level
  puts [format "%s  %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name/$level $detail]
  if {$passed} {
    incr passes
  } else {
    incr failures
  }
}

proc finish {} {
  global failures passes
  puts [format "targets: %d passed, %d failed" $passes $failures]
  exit [expr {$failures ? 1 : 0}]
}

if {![file exists $database]} {
  foreach check [dict get $checks $level] {
    verdict $check 0 "no database: $database is missing"
  }
  finish
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Spoiled inputs
# ----------------------------------------------------------------------------
# SPOIL changes the database in memory only, so that check-targets-bad can
# show each check failing for its own reason.
if {[info exists ::env(SPOIL)]} {
  set spoil $::env(SPOIL)
  puts "spoiled: $spoil"
  switch $spoil {
    slvt {
      foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base]} {
          set twin [[ord::get_db] findMaster ${base}SL]
          if {$twin ne "NULL"} {
            $inst swapMaster $twin
          }
        }
      }
    }
    utilization {
      set index 0
      foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_* $name] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]
            && [incr index] % 4 == 0} {
          odb::dbInst_destroy $inst
        }
      }
    }
    channel {
      set east ""
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $design_blocks
            && ($east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin])} {
          set east $inst
        }
      }
      $east setPlacementStatus PLACED
      set location [$east getLocation]
      $east setLocation [expr {[lindex $location 0] + 3 * $dbu}] [lindex $location 1]
    }
    default {
      error "SPOIL is one of slvt, utilization, channel, not $spoil"
    }
  }
}

# ----------------------------------------------------------------------------
# Cells, taps and macros
# ----------------------------------------------------------------------------
# Counted as the flow's cell report counts them: taps, fill and decap are
# not cells, and the flavour is the master's suffix.
set suffixes [dict create]
foreach vt $design_vts {
  dict set suffixes [kit_cell_suffix $vt] $vt
}
set by_vt [dict create]
foreach vt $design_vts {
  dict set by_vt $vt 0
}

set cells      0
set unknown    {}
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set blocks     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend blocks $inst
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix] && [dict exists $suffixes $suffix]} {
      dict incr by_vt [dict get $suffixes $suffix]
    } else {
      lappend unknown $name
    }
  }
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# A cell of no known flavour could be SLVT, so any such cell fails the check.
set slvt  [dict get $by_vt SLVT]
set share [expr {double($slvt) / max($cells, 1)}]
if {$cells == 0} {
  verdict slvt_share 0 "no cells in $database"
} elseif {[llength $unknown]} {
  verdict slvt_share 0 [format "%d cells of no known flavour, such as %s" \
    [llength $unknown] [lindex $unknown 0]]
} else {
  verdict slvt_share [expr {$share <= $slvt_limit}] \
    [format "%.1f%% SLVT, %d of %d cells, limit %.0f%%" \
      [expr {100 * $share}] $slvt $cells [expr {100 * $slvt_limit}]]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
if {"utilization" in [dict get $checks $level]} {
  set core        [$block getCoreArea]
  set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {($cell_area + $tap_area + $macro_area) / max($core_area, 1e-9)}]
  verdict utilization \
    [expr {abs($utilization - $utilization_target) <= $utilization_margin + 1e-9}] \
    [format "%.1f%% of the %.1f um2 core, limit %.0f%% +/- %.0f points" \
      [expr {100 * $utilization}] $core_area \
      [expr {100 * $utilization_target}] [expr {100 * $utilization_margin}]]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# A channel lies between a partition and the die edge, another partition
# or a spine macro that faces it. Where macros stand between two
# partitions, the partitions may be as far apart as the widest of those
# macros and a channel on each side. The ends of the macro column face the
# die edge along the arm and are no channel.
proc box_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {double($value) / $dbu}}]
}

# Box geometry by side (W, E, S or N) of the first box
proc span {box side} {
  lassign $box lx ly ux uy
  return [expr {$side in {W E} ? [list $ly $uy] : [list $lx $ux]}]
}

proc beyond {from to side} {
  lassign $from lx ly ux uy
  lassign $to   to_lx to_ly to_ux to_uy
  switch $side {
    W {return [expr {$lx - $to_ux}]}
    E {return [expr {$to_lx - $ux}]}
    S {return [expr {$ly - $to_uy}]}
    N {return [expr {$to_ly - $uy}]}
  }
}

proc to_edge {box die side} {
  lassign $box lx ly ux uy
  lassign $die die_lx die_ly die_ux die_uy
  switch $side {
    W {return [expr {$lx - $die_lx}]}
    E {return [expr {$die_ux - $ux}]}
    S {return [expr {$ly - $die_ly}]}
    N {return [expr {$die_uy - $uy}]}
  }
}

proc across {box side} {
  lassign $box lx ly ux uy
  return [expr {$side in {W E} ? $ux - $lx : $uy - $ly}]
}

proc faces {from to side} {
  lassign [span $from $side] from_low from_high
  lassign [span $to $side] to_low to_high
  lassign $from lx ly ux uy
  lassign $to   to_lx to_ly to_ux to_uy
  set centre_x [expr {($to_lx + $to_ux) / 2}]
  set centre_y [expr {($to_ly + $to_uy) / 2}]
  set ahead [switch $side {
    W {expr {$centre_x < $lx}}
    E {expr {$centre_x > $ux}}
    S {expr {$centre_y < $ly}}
    N {expr {$centre_y > $uy}}
  }]
  return [expr {$ahead && min($from_high, $to_high) - max($from_low, $to_low) > 0}]
}

# A channel seen from both of its sides is kept once.
proc add_channel {key label width limit} {
  upvar channels channels
  if {![dict exists $channels $key]} {
    dict set channels $key [list $label $width $limit]
  }
}

proc check_channels {} {
  global block blocks design_blocks design_macros channel_limit
  set die     [$block getDieArea]
  set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    {expr {double($value) / $::dbu}}]
  set edges   [dict create W west E east S south N north]

  # Partitions and spine macros
  set partitions [dict create]
  set macros     [dict create]
  set problems   {}
  foreach inst $blocks {
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend problems "[$inst getName] is not placed"
    } elseif {$master in $design_blocks} {
      dict set partitions [$inst getName] [box_of $inst]
    } elseif {$master in $design_macros} {
      dict set macros [$inst getName] [box_of $inst]
    } else {
      lappend problems "[$inst getName] is of $master, neither partition nor macro"
    }
  }
  if {[dict size $partitions] == 0} {
    lappend problems "no partition in the database"
  }

  # Every channel, once
  set channels [dict create]
  dict for {name box} $partitions {
    foreach side {W E S N} {
      set facing_macros     {}
      set facing_partitions {}
      dict for {other other_box} $partitions {
        if {$other ne $name && [faces $box $other_box $side]} {
          lappend facing_partitions $other $other_box
        }
      }
      dict for {other other_box} $macros {
        if {[faces $box $other_box $side]} {
          lappend facing_macros $other $other_box
        }
      }

      if {[llength $facing_macros] == 0 && [llength $facing_partitions] == 0} {
        add_channel "$name $side" "$name to the die's [dict get $edges $side] edge" \
          [to_edge $box $die_box $side] $channel_limit
      }
      foreach {other other_box} $facing_macros {
        add_channel [lsort [list $name $other]] "$name to $other" \
          [beyond $box $other_box $side] $channel_limit
      }
      foreach {other other_box} $facing_partitions {
        set gap     [beyond $box $other_box $side]
        set between 0.0
        set nearer  0
        foreach {macro macro_box} $facing_macros {
          if {[faces $other_box $macro_box [string map {W E E W S N N S} $side]]} {
            set between [expr {max($between, [across $macro_box $side])}]
          }
        }
        foreach {third third_box} $facing_partitions {
          if {$third ne $other && [beyond $box $third_box $side] < $gap} {
            set nearer 1
          }
        }
        if {$nearer} {
          continue
        }
        if {$between > 0} {
          set limit [expr {2 * $channel_limit + $between}]
          set label "$name to $other across [format %.2f $between] um of macros"
        } else {
          set limit $channel_limit
          set label "$name to $other"
        }
        add_channel [lsort [list $name $other]] $label $gap $limit
      }
    }
  }

  # Widest against its limit
  set over   {}
  set widest ""
  dict for {key channel} $channels {
    lassign $channel label width limit
    puts [format "      %-64s %8.3f um, limit %.3f" $label $width $limit]
    if {$width > $limit + 1e-6 || $width <= 0} {
      lappend over [format "%s %.3f um, limit %.3f" $label $width $limit]
    }
    if {$limit == $channel_limit && ($widest eq "" || $width > [lindex $widest 1])} {
      set widest $channel
    }
  }
  if {[llength $problems]} {
    verdict channels 0 [join $problems "; "]
  } elseif {[llength $over]} {
    verdict channels 0 [join $over "; "]
  } else {
    verdict channels 1 [format "widest %.3f um (%s), %d channels, limit %.0f um" \
      [lindex $widest 1] [lindex $widest 0] [dict size $channels] $channel_limit]
  }
}

if {"channels" in [dict get $checks $level]} {
  check_channels
}

finish
