# ============================================================================
# scan.tcl : corvus_sf scan chains stitched by location
# ============================================================================

flow_read_constraints flow/corvus_sf/flow.sdc

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Chains 0 to 7 pass through the partitions. Chain 8 takes every flop of
# clk and chain 9 every flop of ring_clk, as the constraints time them, so
# each domain is stitched to its own ports here.
set chain_ports [dict create \
  clk      [list [lindex $design_scan_inputs 0] [lindex $design_scan_outputs 0]] \
  ring_clk [list [lindex $design_scan_inputs 1] [lindex $design_scan_outputs 1]]]

set domains [dict create]
foreach inst [[flow_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 60 "scan: flop [$inst getName] has [llength $clocks] clocks"
  }
  dict lappend domains [get_name [lindex $clocks 0]] $inst
}
if {[lsort [dict keys $domains]] ne [lsort [dict keys $chain_ports]]} {
  utl::error FLW 61 "scan: flops of clocks [dict keys $domains], chains for [dict keys $chain_ports]"
}

# A chain must not end on a synchronizer's first stage, whose output the
# scan output port would then carry across domains; such a tail swaps
# places with the flop before it.
set band_height [expr {10 * $kit_row_height}]
set handle [open $build_dir/reports/scan_chains.txt w]
dict for {clock ports} $chain_ports {
  lassign $ports input output
  set order [flow_chain_order [dict get $domains $clock] \
    [flow_pin_center $input] [flow_pin_center $output] $band_height]
  if {[string match *stage1_reg* [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  flow_connect_chain $order $input $output
  flow_write_chain $handle $clock $input $output $order
  utl::info FLW 62 "chain $input -> $output: [llength $order] flops of $clock"
}
close $handle

# ----------------------------------------------------------------------------
# Legalization and repair
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
flow_check_constrained
flow_report_cells  $build_dir/reports/scan_cells.txt $design_vts
flow_report_timing $build_dir/reports/scan_timing.txt
