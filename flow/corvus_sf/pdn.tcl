# ============================================================================
# pdn.tcl : corvus_sf power grid
# ============================================================================

flow_read_constraints flow/corvus_sf/flow.sdc

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Channel and mesh grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 and straps on M5 and M6 feed the cells in the
# channels, as in the partitions. M7 straps cross the whole die at the
# pitch of the partitions' M6 supply pins, and the M8 and M9 mesh above
# them carries the supply in from bump sites 40 um apart for each rail.
# M8 and M9 are 0.4 ohm a square and at most 2 um wide, so each rail has a
# 1.8 um strap every 8 um on both. With one 1.6 um strap every 40 um the
# top dropped 3.1% on VDD and 3.3% on VSS (run top_route_02).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300 \
  -extend_to_boundary
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe  -grid core -layer M8 -width 1.800 -spacing 2.2   -pitch 8.0  -offset 1.9
add_pdn_stripe  -grid core -layer M9 -width 1.800 -spacing 2.2   -pitch 8.0  -offset 1.9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays break the cut spacing above M6 (V6 wants 45 nm
# between cuts, V7 46 nm, V8 57 nm), so the cuts are spread by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.080 0.080}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.080 0.080}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------
# The partitions' supply pins are M6 straps across each block. The core's
# M7 straps pass over them and drop vias onto every strap they cross.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells corvus_part \
  -orient {R0 MY MX R180} -halo [lrepeat 4 0]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.080 0.080}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAMs' supply pins are M4 bars across the whole macro. The core's M5
# straps pass over them (the macros block only M1 to M4) and drop vias onto
# every bar.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells $design_macros -orient {R0 MY} \
  -halo [lrepeat 4 $design_macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
