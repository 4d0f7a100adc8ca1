# ============================================================================
# stage.tcl : run one OpenROAD stage of a block
# ============================================================================

set block     $::env(BLOCK)
set stage     $::env(STAGE)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

source flow/kit/asap7.tcl
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/$block/setup.tcl
file mkdir $build_dir/reports

# Each stage starts from the database of the block's stage before it.
set order {floorplan pdn place scan cts grt route eco final}
set stages {}
foreach name $order {
  if {[file exists flow/$block/$name.tcl]} {
    lappend stages $name
  }
}
set position [lsearch -exact $stages $stage]
if {$position < 0} {
  error "stage: unknown stage $stage"
}
if {$position == 0} {
  set input $build_dir/synth.v
} else {
  set input $build_dir/[lindex $stages [expr {$position - 1}]].odb
}

# From the clock tree on, the stages are timed at every repair corner and
# the SDC counts port budgets from the built tree.
set clocked_stages {cts grt route eco final}
set corners $design_analysis_corners
if {$stage in $clocked_stages && [info exists design_clocked_corners]} {
  set corners $design_clocked_corners
}
set ::clock_tree_built [expr {$stage in $clocked_stages && $stage ne "cts"}]

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------
flow_read_libraries $corners $design_vts $design_macros
if {[file extension $input] eq ".v"} {
  flow_read_lefs $design_vts $design_macros
  read_verilog $input
  link_design $design_top
} else {
  read_db $input
}

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
# A stage that writes its database itself, ahead of steps that must not
# reach it, sets stage_database_written.
set stage_database_written 0
if {[gui::enabled]} {
  # A GUI session stays open after an error, so the stage ends it.
  if {[catch {source flow/$block/$stage.tcl}]} {
    puts $::errorInfo
    exit 1
  }
} else {
  source flow/$block/$stage.tcl
}

if {!$stage_database_written} {
  write_db $build_dir/$stage.odb
}
utl::info FLW 2 "wrote $build_dir/$stage.odb"
if {[gui::enabled]} {
  exit
}
