# ============================================================================
# constraints.sdc : corvus_sf clocks, budgets and derates by mode
# ============================================================================
# Units are ps and fF. The mode file sets sdc_mode to func, shift or flow.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode figures
# ----------------------------------------------------------------------------
# The partner logic of each interface sits as far away as the interface's
# budget says, in both directions. Scan shift gives every port the tester
# budget.
if {$sdc_mode eq "shift"} {
  set core_period      10000
  set request_delay     4000
  set verdict_delay     4000
  set maint_delay       4000
  set command_delay     4000
  set completion_delay  4000
  set axi_delay         4000
  set scan_delay        4000
} else {
  set core_period       1176
  set request_delay      470
  set verdict_delay      530
  set maint_delay        645
  set command_delay      470
  set completion_delay   470
  set axi_delay          590
  set scan_delay         470
}
set ring_period        10000
set ring_delay          4000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold   8 [get_clocks {clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk ring_clk}]
}

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------
# Mission mode: the tester interface holds scan_en and test_mode low.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Shift mode: scan_en selects the chains and holds every clock gate open;
# test_mode is high for the whole test but no logic reads it.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# ----------------------------------------------------------------------------
# Core clock: slice ports (north and south edges)
# ----------------------------------------------------------------------------
set core_clock [at_mean_arrival clk]

set request_in  [get_ports {req*_valid req*_data[*]}]
set request_out [get_ports req*_ready]
set_input_delay  {*}$core_clock -max $request_delay $request_in
set_input_delay  {*}$core_clock -min 0              $request_in
set_output_delay {*}$core_clock -max $request_delay $request_out
set_output_delay {*}$core_clock -min 0              $request_out

set verdict_in  [get_ports verdict*_ready]
set verdict_out [get_ports {verdict*_valid verdict*_data[*]}]
set_input_delay  {*}$core_clock -max $verdict_delay $verdict_in
set_input_delay  {*}$core_clock -min 0              $verdict_in
set_output_delay {*}$core_clock -max $verdict_delay $verdict_out
set_output_delay {*}$core_clock -min 0              $verdict_out

set maint_in  [get_ports maint*_credit]
set maint_out [get_ports {maint*_valid maint*_data[*]}]
set_input_delay  {*}$core_clock -max $maint_delay $maint_in
set_input_delay  {*}$core_clock -min 0            $maint_in
set_output_delay {*}$core_clock -max $maint_delay $maint_out
set_output_delay {*}$core_clock -min 0            $maint_out

# ----------------------------------------------------------------------------
# Core clock: commands, completions and AXI4 read (west edge)
# ----------------------------------------------------------------------------
# command_ready follows command_data[1:0] in the same cycle, so that path
# has the period less both command budgets.
set command_in  [get_ports {command_valid command_data[*]}]
set command_out [get_ports command_ready]
set_input_delay  {*}$core_clock -max $command_delay $command_in
set_input_delay  {*}$core_clock -min 0              $command_in
set_output_delay {*}$core_clock -max $command_delay $command_out
set_output_delay {*}$core_clock -min 0              $command_out

set completion_in  [get_ports completion_ready]
set completion_out [get_ports {completion_valid completion_data[*]}]
set_input_delay  {*}$core_clock -max $completion_delay $completion_in
set_input_delay  {*}$core_clock -min 0                 $completion_in
set_output_delay {*}$core_clock -max $completion_delay $completion_out
set_output_delay {*}$core_clock -min 0                 $completion_out

set axi_in [get_ports {
  axi_arready
  axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast
}]
set axi_out [get_ports {
  axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]
  axi_rready
}]
set_input_delay  {*}$core_clock -max $axi_delay $axi_in
set_input_delay  {*}$core_clock -min 0          $axi_in
set_output_delay {*}$core_clock -max $axi_delay $axi_out
set_output_delay {*}$core_clock -min 0          $axi_out

# ----------------------------------------------------------------------------
# Core clock: scan chains 0 to 8 (west edge)
# ----------------------------------------------------------------------------
set scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay  {*}$core_clock -max $scan_delay $scan_in
set_input_delay  {*}$core_clock -min 0           $scan_in
set_output_delay {*}$core_clock -max $scan_delay $scan_out
set_output_delay {*}$core_clock -min 0           $scan_out

# The flow leaves scan_en and test_mode free, so that shift paths are
# repaired for hold with the functional ones. They switch only between
# patterns and get the whole cycle, so that their trees are not sized for
# speed. The sign-off modes hold them by case analysis instead.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_clock -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Ring clock: register ring and scan chain 9 (west edge)
# ----------------------------------------------------------------------------
set ring_clock [at_mean_arrival ring_clk]

set ring_in  [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*] scan_in[9]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[9]}]
set_input_delay  {*}$ring_clock -max $ring_delay $ring_in
set_input_delay  {*}$ring_clock -min 0           $ring_in
set_output_delay {*}$ring_clock -max $ring_delay $ring_out
set_output_delay {*}$ring_clock -min 0           $ring_out

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------
# ring_clk and clk are asynchronous. Every crossing enters a two-flop
# synchroniser or is the data of a handshake that holds it stable until the
# synchronised request is seen, so each wire is bounded to one core period
# and has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The resets are asynchronous and enter only the first stage of their own
# domain's synchroniser, so they are bounded to one core period with no
# hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The flow's own check takes an endpoint that only an unclocked input
# reaches for unconstrained, so the flow clocks the resets at their ports.
# The bound above still sets their requirement, and they have no hold.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_clock -max 0 [get_ports rst_n]
  set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
  set_input_delay {*}$ring_clock -max 0 [get_ports ring_rst_n]
  set_input_delay {*}$ring_clock -min 0 [get_ports ring_rst_n]
}
