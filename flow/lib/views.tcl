# ============================================================================
# views.tcl : timing view and abstract of a finished block
# ============================================================================

# One corner a session: with several loaded, write_timing_model gives the
# fast view the slow corner's clock-to-output.
set block     $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set corner    $::env(CORNER)
set_thread_count $::env(THREADS)

source flow/kit/asap7.tcl
source flow/lib/common.tcl
source flow/$block/setup.tcl

# The early views (EARLY=1) come from the global-route database on
# placement parasitics, into the folder early, so that the top can be laid
# out while the partition is routed. The final views come from the final
# database and its extracted parasitics.
set early [expr {[info exists ::env(EARLY)] && $::env(EARLY)}]
flow_read_libraries [list $corner] $design_vts $design_macros
if {$early} {
  read_db $build_dir/grt.odb
  set view_dir $build_dir/early
  file mkdir $view_dir
} else {
  read_db $build_dir/final.odb
  read_spef $build_dir/final.spef
  set view_dir $build_dir
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The views SDC has no driving cell, whose delay the model would otherwise
# count into every arc.
set ::clock_tree_built 1
flow_read_constraints flow/$block/views.sdc
if {$early} {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
  $view_dir/${design_top}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {[info exists ::env(ABSTRACT)] && $::env(ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
}
