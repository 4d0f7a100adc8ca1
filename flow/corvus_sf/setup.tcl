# ============================================================================
# setup.tcl : corvus_sf block settings
# ============================================================================

set design_top          corvus_sf

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# LVT first: it gives the flops, ties and port buffers.
set design_vts          {LVT RVT SLVT}
set design_slvt_limit   0.28
set design_macros       {fakeram_256x64 fakeram7_128x64}
set design_clock_period 1176
set design_synth_corner SS

# ----------------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------------
# The partition's abstract, from its own flow once it has one, named by the
# make fragment. Synthesis sees only its ports.
set design_blocks       {corvus_part}
set design_block_views  [dict create]
if {[info exists ::env(PART_LEF)] && [info exists ::env(PART_LIB)]} {
  dict set design_block_views corvus_part [dict create \
    lef $::env(PART_LEF) \
    lib $::env(PART_LIB)]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set design_macro_halo   1.08

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Clock nets stay on M5 to M7, above the crowded horizontal tracks of the
# arm. The global router takes M7 over a partition as blocked while M7 is
# its top layer, since the partition obstructs M6 below it. It therefore
# routes up to M8 with no capacity there, so that vertical wires can cross
# the partitions on M7 while M8 stays power only. With M7 as its top
# layer, three register-tree nets ran round u_part0 by 160 to 210 um (run
# top_route_02). Across the partitions, 30% of M2 and 10% of M4 and M6
# held back left 336 overflowing gcells at the crossing, and 20%, 5% and
# 5% left none. The one-read-per-line compare of the second-level cache
# added about 1,300 synthesized cells, and the west arm then carried 379
# overflowing gcells on M6 with 5% held back; with 15% of M2 and none of
# M4 and M6 held back the same clock-tree database routed globally with
# none (run top_route_04).
set design_signal_layers M2-M7
set design_global_layers M2-M8
set design_clock_layers  M5-M7
set design_layer_adjustments {M2 0.15 M3 0.30 M4 0.00 M5 0.15 M6 0.00 M7 0.15 M8 1.00}
set design_overflow_limit    20
set design_congestion_passes 30

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set design_place_density 0.60

# ----------------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------------
set design_analysis_corners {SS}
set design_clocked_corners  {SS FF}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 7 pass through the partitions; the top stitches its own two.
set design_scan_enable  scan_en
set design_scan_inputs  {scan_in[8] scan_in[9]}
set design_scan_outputs {scan_out[8] scan_out[9]}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The top's share: 300 ps from the corner to a partition's clock pin, 60 ps
# of skew among its own flops. The partitions' pins hang on a tree of their
# own, started at the corner and delayed so that the partitions' flops are
# clocked with the top's.
set design_clock_port       clk
set design_clock_buffers    {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set design_clock_root       BUFx12f_ASAP7_75t_SL
set design_clock_gate_swap  {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL}
set design_clock_gate_span  40
set design_clock_wire_layer M5
set design_insertion_ps     300
set design_skew_ps          60
set design_partition_window_ps 10
set design_hold_margin_ps   5
set design_hold_buffer_percent 20
set design_hold_cells       [lmap vt {LVT RVT} {kit_cell HB*xp67 $vt}]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set design_fill_cells {}
foreach vt $design_vts {
  lappend design_fill_cells [kit_cell FILLER $vt] [kit_cell FILLERxp5 $vt]
}
