# ============================================================================
# clock.tcl : corvus_sf partition tree balancing
# ============================================================================

# Insertion inside a partition, pin to flops, from its Liberty view at one
# corner: the late clock tree path of its clock pin.
proc partition_insertion_ps {corner} {
  set file   [format [dict get $::design_block_views corvus_part lib] $corner]
  set handle [open $file]
  set text   [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
          $text -> insertion]} {
    utl::error FLW 51 "no late clock tree path in $file"
  }
  return $insertion
}

# Mean late arrival at the top's own flops and at the partitions' flops at
# one corner, in ps, on placement or global-route parasitics.
proc flow_tree_means {scene corner {parasitics placement}} {
  estimate_parasitics -$parasitics
  worst_slack -max
  set times {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
    lappend times [dict get [flow_clock_arrival $pin max] $scene]
  }
  set top [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  set insertion [partition_insertion_ps $corner]
  set times {}
  foreach inst [flow_macros] {
    if {[[$inst getMaster] getName] ne "corvus_part"} continue
    set pin [get_pins "[$inst getName]/clk"]
    lappend times [expr {[dict get [flow_clock_arrival $pin max] $scene] + $insertion}]
  }
  set partitions [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $top $partitions]
}

# The earlier tree gets one buffer at a time in front of its root until the
# two means lie within window ps, for at most 12 buffers. On global-route
# parasitics the resizer inserts each buffer, so that its parasitics stay
# consistent, and the buffer is placed and routed incrementally before the
# next timing.
proc balance_partition_tree {corner part_root window buffer {parasitics placement}} {
  set block    [flow_block]
  set master   [[ord::get_db] findMaster $buffer]
  set port_net [[$block findBTerm $::design_clock_port] getNet]

  # The register tree's root: the port's load other than the partition root
  set top_root ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] ne $part_root} {
      set top_root [$iterm getInst]
    }
  }
  if {$top_root eq ""} {
    utl::error FLW 52 "no register tree root on [$port_net getName]"
  }

  set added 0
  set prefix [expr {$parasitics eq "placement" ? "clkdelay" : "clkdelay_routed"}]
  for {set round 0} {$round < 12} {incr round} {
    lassign [flow_tree_means $corner $corner $parasitics] top partitions
    utl::info FLW 53 [format "round %d: top flops %.1f ps, partition flops %.1f ps" \
      $round $top $partitions]
    if {abs($top - $partitions) <= $window} break
    set late_root [expr {$partitions < $top ? $part_root : $top_root}]
    set input [$late_root findITerm A]
    incr added
    if {$parasitics eq "global_routing"} {
      set root_pin [get_pins "[$late_root getName]/A"]
      set location [lmap value [$late_root getLocation] {expr {double($value) / [flow_dbu]}}]
      insert_buffer -buffer_cell $buffer -load_pins $root_pin -location $location \
        -buffer_name ${prefix}_$added -net_name clknet_${prefix}_$added
      global_route -start_incremental
      detailed_placement
      global_route -end_incremental
      continue
    }
    set delay [odb::dbInst_create $block $master ${prefix}_$added]
    set net   [odb::dbNet_create $block clknet_${prefix}_$added]
    $net setSigType CLOCK
    [$delay findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$delay findITerm Y] connect $net
    flow_connect_supplies $delay
    $delay setLocation {*}[$late_root getLocation]
    $delay setPlacementStatus PLACED
    detailed_placement
  }
  utl::info FLW 54 "$added delay buffers ahead of the earlier tree"
}

# A chain of buffers at the given points (um) from the root's output, each
# driving the next over one stretch of the trunk; returns the last net.
# The buffers and nets are named clkbuf_NAME_i and clknet_NAME_i.
proc build_clock_trunk {root points master_name {name trunk}} {
  set block  [flow_block]
  set master [[ord::get_db] findMaster $master_name]
  set net    [[$root findITerm Y] getNet]
  set index  0
  foreach point $points {
    lassign $point x y
    set buffer [odb::dbInst_create $block $master clkbuf_${name}_$index]
    set next   [odb::dbNet_create $block clknet_${name}_$index]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    flow_connect_supplies $buffer
    $buffer setLocation [flow_um $x] [flow_um $y]
    $buffer setPlacementStatus PLACED
    set net $next
    incr index
  }
  return $net
}

# One buffer at each point, fed from net, each driving the partition
# clock pins listed with it.
proc build_clock_split {net branches master_name} {
  set block  [flow_block]
  set master [[ord::get_db] findMaster $master_name]
  set index  0
  foreach {point pins} $branches {
    lassign $point x y
    set buffer [odb::dbInst_create $block $master clkbuf_split_$index]
    set branch [odb::dbNet_create $block clknet_split_$index]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    flow_connect_supplies $buffer
    $buffer setLocation [flow_um $x] [flow_um $y]
    $buffer setPlacementStatus PLACED
    foreach iterm $pins {
      $iterm connect $branch
    }
    incr index
  }
}

# Insertion and skew of each clock over the top's own flops, and the
# partitions' flops (pin arrival plus the view's insertion), per corner.
proc report_top_clocks {file corners} {
  worst_slack -max
  set handle [open $file w]
  foreach corner $corners {
    set late [dict create]
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      dict lappend late $clock [dict get [flow_clock_arrival $pin max] $corner]
    }
    dict for {clock times} $late {
      set first [tcl::mathfunc::min {*}$times]
      set last  [tcl::mathfunc::max {*}$times]
      set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $handle [format "%-10s %-4s flops %5d  insertion %6.1f to %6.1f, mean %6.1f  skew %6.1f ps" \
        $clock $corner [llength $times] $first $last $mean [expr {$last - $first}]]
    }
    set insertion [partition_insertion_ps $corner]
    foreach inst [flow_macros] {
      if {[[$inst getMaster] getName] ne "corvus_part"} continue
      set pin  [get_pins "[$inst getName]/clk"]
      set time [dict get [flow_clock_arrival $pin max] $corner]
      puts $handle [format "%-10s %-4s pin %6.1f ps, flops about %6.1f ps" \
        [$inst getName] $corner $time [expr {$time + $insertion}]]
    }
  }
  close $handle
  puts [exec cat $file]
}

# As balance_clock_branches (flow/lib/clock.tcl), for the flops of one clock
# only: the ring clock's branches are not levelled against the core's.
proc balance_top_branches {scene clock window buffer rounds} {
  set block  [flow_block]
  set master [[ord::get_db] findMaster $buffer]
  set added  0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    worst_slack -max
    set heads  [dict create]
    set latest 0.0
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
      set time   [dict get [flow_clock_arrival $pin max] $scene]
      set latest [expr {max($latest, $time)}]
      set head   [flow_branch_head $iterm]
      if {![dict exists $heads $head] || $time < [dict get $heads $head]} {
        dict set heads $head $time
      }
    }

    set floor [expr {$latest - $window}]
    set moved 0
    dict for {head earliest} $heads {
      if {$earliest >= $floor} continue
      set pin   [expr {[string match ICG* [[$head getMaster] getName]] ? "CLK" : "A"}]
      set iterm [$head findITerm $pin]
      incr added
      set delay [odb::dbInst_create $block $master clkbalance_$added]
      set net   [odb::dbNet_create $block clknet_balance_$added]
      $net setSigType CLOCK
      [$delay findITerm A] connect [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      [$delay findITerm Y] connect $net
      flow_connect_supplies $delay
      $delay setLocation {*}[$head getLocation]
      $delay setPlacementStatus PLACED
      incr moved
    }
    utl::info FLW 56 [format "balance round %d: latest %.1f ps, %d branches delayed" \
      $round $latest $moved]
    if {!$moved} break
  }
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# Chains stitched by location cross clock branches at almost every hop, and
# each such hop misses hold by the skew between the branches. Once the tree
# is built, each chain is stitched again through the flops of one leaf net
# after another, so that only the hops between leaves cross branches.
proc restitch_by_leaf {input output band_height} {
  set block   [flow_block]
  set in_net  [flow_port_buffer_output $input]
  set out_net [[$block findBTerm $output] getNet]
  set out_buffer [[flow_driver $out_net] getInst]
  set out_input  [$out_buffer findITerm A]

  # The chain's flops, from the scan input along the SI pins and through
  # the buffers that repair put on long hops
  set flops   {}
  set buffers {}
  set net     $in_net
  while {$net ne [$out_input getNet]} {
    set step [scan_step $net [$out_input getNet] 4]
    if {$step eq ""} {
      utl::error FLW 57 "scan: the chain from $input ends at net [$net getName]"
    }
    lassign $step kind inst
    if {$kind eq "flop"} {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    } else {
      lappend buffers $inst
      set net [[$inst findITerm Y] getNet]
    }
  }

  # Leaf groups in a serpentine over their centres, flops nearest first
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set bands [dict create]
  dict for {leaf members} $groups {
    set xs [lmap inst $members {lindex [flow_inst_center $inst] 0}]
    set ys [lmap inst $members {lindex [flow_inst_center $inst] 1}]
    set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    dict lappend bands [expr {int(floor($y / $band_height))}] [list $x $leaf]
  }
  set order {}
  set eastward 1
  set previous [flow_pin_center $input]
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 0 [dict get $bands $band]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach entry $row {
      set left [dict get $groups [lindex $entry 1]]
      while {[llength $left]} {
        set next [flow_nearest $left $previous]
        lappend order $next
        set left [lsearch -all -inline -not -exact $left $next]
        set previous [flow_inst_center $next]
      }
    }
    set eastward [expr {!$eastward}]
  }
  if {[string match *stage1_reg* [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  # Stitch
  set net $in_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [flow_output_net $inst QN]
  }
  $out_input disconnect
  $out_input connect $net

  # The old hops' buffers now drive nothing
  foreach buffer $buffers {
    set dangling [[$buffer findITerm Y] getNet]
    if {[llength [$dangling getITerms]] == 1 && ![llength [$dangling getBTerms]]} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $dangling
    }
  }
  utl::info FLW 58 "chain $input -> $output: [llength $order] flops over [dict size $groups] clock leaves"
  return $order
}

# The next step of a chain from net: a flop whose SI is on it, or a buffer
# on it from which a flop or the end of the chain is reached.
proc scan_step {net end depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq $end || [scan_step $output $end [expr {$depth - 1}]] ne ""} {
      return [list buffer $inst]
    }
  }
  return ""
}
