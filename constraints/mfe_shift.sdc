# ============================================================================
# mfe_shift.sdc : scan shift mode constraints of the sweep engine
# ============================================================================
# Units follow the ASAP7 libraries: ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: rst_n bypasses the reset synchronizer
set_case_analysis 1 [get_ports test_mode]
# Shift mode: flops load scan_in and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so their own delays carry twice
# the derate of the characterized cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Orders, fills, level updates, reset and test
# Chains 0 to 14 are clocked by clk.
set core_inputs [get_ports {
  rst_n ord_valid ord_data[*] fill_credit md_ready test_mode scan_en
  scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]
  scan_in[5]  scan_in[6]  scan_in[7]  scan_in[8]  scan_in[9]
  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set core_outputs [get_ports {
  ord_ready fill_valid[*] fill_data[*] md_valid md_data[*]
  scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]  scan_out[4]
  scan_out[5]  scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]
  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
}]
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Fabric clock interfaces
# ----------------------------------------------------------------------------

set fabric [at_mean_arrival hclk]

# AHB-Lite and test
# Chain 15 is clocked by hclk.
set fabric_inputs [get_ports {
  hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready
  scan_in[15]
}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[15]}]
set_input_delay  {*}$fabric -max 4000 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs

# hresetn is asserted asynchronously, and only its release is timed
set_false_path -fall_from [get_ports hresetn]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# clk and hclk stay unrelated in shift mode, and no chain mixes the two
# clocks. The functional crossings keep their bound, at the shift period, and
# have no hold check.

# hclk to clk: bounded by one clk period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hclk to clk: no phase relation for a hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# clk to hclk: bounded by one hclk period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# clk to hclk: no phase relation for a hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
