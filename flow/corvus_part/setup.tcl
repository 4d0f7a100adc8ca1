# ============================================================================
# setup.tcl : corvus_part block settings
# ============================================================================

set design_top          corvus_part

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# LVT first: it gives the flops, ties and port buffers.
set design_vts          {LVT RVT SLVT}
set design_slvt_limit   0.28
set design_macros       {fakeram_256x64}
set design_clock_period 1176
set design_synth_corner SS

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Utilization at the routed stage, cells with taps and macros over the core.
# Clock tree, timing repair and hold buffers add to the placed netlist, so
# the core is sized for the synthesized cells plus that growth.
set design_utilization  0.54
set design_growth       0.15
set design_macro_halo   1.08

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M5 straps in VSS and VDD pairs; pdn.tcl shifts the pair within its pitch
# so that no strap ends on a macro's M4 supply bar.
set design_strap_width   0.120
set design_strap_spacing 0.072
set design_strap_pitch   5.4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set design_signal_layers M2-M6
set design_clock_layers  M4-M6

# Share of each layer's tracks held back from the global route. M2 and M3
# carry the cells' pins, and the first detailed route left most of its
# markers there, so less of them is offered.
set design_layer_adjustments {M2 0.50 M3 0.40 M4 0.20 M5 0.20 M6 0.20}

# ----------------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------------
# Placement is timed at the slow corner. From the clock tree on, the flow
# repairs setup and hold at the slow and fast corners in one session.
set design_analysis_corners {SS}
set design_clocked_corners  {SS FF}
set design_view_corners     {SS TT FF}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The target density is the uniform density of the cells over the free
# core plus this share of the rest, so that the cells spread over the
# whole core and leave room for the tree and the repair buffers.
set design_density_addon 0.10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set design_scan_enable  scan_en
set design_scan_inputs  {scan_in[0] scan_in[1]}
set design_scan_outputs {scan_out[0] scan_out[1]}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Partition's share: 250 ps from the clock pin to any flop, 40 ps of skew.
# The gated branches set the insertion, so the tree and the clock gates
# are SLVT: a few hundred cells against the 28% cap.
set design_clock_port       clk
set design_clock_buffers    {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set design_clock_root       BUFx12f_ASAP7_75t_SL
set design_clock_gate_swap  {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL}
set design_clock_gate_span  40
set design_clock_wire_layer M5
set design_insertion_ps     250
set design_skew_ps          40
set design_hold_margin_ps   10

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Each threshold flavour fills its own rows' gaps.
set design_fill_cells {}
foreach vt $design_vts {
  lappend design_fill_cells [kit_cell FILLER $vt] [kit_cell FILLERxp5 $vt]
}
