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
# The top routes on M1 to M7; M8 and M9 carry power only (Corvus-SF
# specification, floorplan). The partitions obstruct M1 to M6, so over
# them only M7 (vertical) is free, and every horizontal top wire runs in a
# 12 um channel. The global router takes the top layer of its range as
# blocked over a partition, since the partition obstructs the layer below
# it, so its ranges end at M8 with M8's capacity held back whole, while the
# detailed router's end at M7. Run top_route_07 had routed 50 nets on M8,
# which sign-off's routing check rejects, and the wide-metal rule beside
# the M8 straps leaves about 7% of their gaps' tracks usable anyway.
# Without M8, with 15% of M2 held back, the channels' horizontal layers
# overflowed in 162 places (154 on M6) after 30 extra passes, so M2 is no
# longer held back, and up to 200 overflows are left to the detailed
# router, whose own passes move wires within the channel.
set design_signal_layers       M2-M7
set design_clock_layers        M5-M7
set design_global_layers       M2-M8
set design_global_clock_layers M5-M8
set design_layer_adjustments {M2 0.00 M3 0.30 M4 0.00 M5 0.15 M6 0.00 M7 0.15 M8 1.00}
set design_overflow_limit    200
set design_congestion_passes 30

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The west arm's cells, filled to the density of the rest, left its
# detailed route with 1,667 violations after ten passes (run top_route_04);
# held to 70% of its area through global placement (place.tcl), the arm
# keeps the register tree within 12 ps of an open arm at the clock-tree
# stage, where 50% made it about 100 ps later and 60% about 90 ps later.
set design_place_density 0.60
set design_west_arm_density 70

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
