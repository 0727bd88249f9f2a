# ============================================================================
# mfe_func.sdc : functional mode constraints of the sweep engine
# ============================================================================
# Units follow the ASAP7 libraries: ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The core period is 1,176 ps. A speed grade gives its own in CORE_PERIOD.
set core_period 1176
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the reset synchronizer is in the path of rst_n
set_case_analysis 0 [get_ports test_mode]
# Functional mode: flops capture their data inputs and clock gates obey enable
set_case_analysis 0 [get_ports scan_en]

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

set_load 5  [get_ports {ord_ready scan_out[*]}]
set_load 10 [get_ports {fill_valid[*] fill_data[*] md_valid md_data[*]}]
set_load 10 [get_ports {hrdata[*] hreadyout hresp}]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Orders (west)
set order_inputs [get_ports {ord_valid ord_data[*]}]
set_input_delay  {*}$core -max 470 $order_inputs
set_input_delay  {*}$core -min 0   $order_inputs
set_output_delay {*}$core -max 470 [get_ports ord_ready]
set_output_delay {*}$core -min 0   [get_ports ord_ready]

# Fills (east)
set fill_outputs [get_ports {fill_valid[*] fill_data[*]}]
set_output_delay {*}$core -max 590 $fill_outputs
set_output_delay {*}$core -min 0   $fill_outputs
set_input_delay  {*}$core -max 590 [get_ports fill_credit]
set_input_delay  {*}$core -min 0   [get_ports fill_credit]

# Level updates (east)
set update_outputs [get_ports {md_valid md_data[*]}]
set_output_delay {*}$core -max 640 $update_outputs
set_output_delay {*}$core -min 0   $update_outputs
set_input_delay  {*}$core -max 640 [get_ports md_ready]
set_input_delay  {*}$core -min 0   [get_ports md_ready]

# Reset and test
# Chains 0 to 14 are clocked by clk. rst_n is timed like an order input so
# that its path to the first synchronizer stage stays short.
set core_test_inputs [get_ports {
  rst_n test_mode scan_en
  scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]
  scan_in[5]  scan_in[6]  scan_in[7]  scan_in[8]  scan_in[9]
  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set core_test_outputs [get_ports {
  scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]  scan_out[4]
  scan_out[5]  scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]
  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
}]
set_input_delay  {*}$core -max 470 $core_test_inputs
set_input_delay  {*}$core -min 0   $core_test_inputs
set_output_delay {*}$core -max 470 $core_test_outputs
set_output_delay {*}$core -min 0   $core_test_outputs

# ----------------------------------------------------------------------------
# Fabric clock interfaces
# ----------------------------------------------------------------------------

set fabric [at_mean_arrival hclk]

# AHB-Lite (west)
set bus_inputs [get_ports {
  hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready
}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay  {*}$fabric -max 1125 $bus_inputs
set_input_delay  {*}$fabric -min 0    $bus_inputs
set_output_delay {*}$fabric -max 1125 $bus_outputs
set_output_delay {*}$fabric -min 0    $bus_outputs

# hresetn is asserted at any time and released synchronously by the fabric,
# so only its rise is timed as a bus input. Its fall is not timed: every
# flip-flop that it reaches is reset at the next edge, and the held request
# of the register handshake does not load under it.
set_false_path -fall_from [get_ports hresetn]

# Test
# Chain 15 is clocked by hclk.
set_input_delay  {*}$fabric -max 470 [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 470 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# clk and hclk have no fixed phase. Every crossing ends on a two-stage
# synchronizer or on data held stable through the request and acknowledge
# handshake, so setup is bounded by one period of the receiving clock without
# the clock trees, and hold is not checked.

# hclk to clk: bounded by one clk period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hclk to clk: no phase relation for a hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# clk to hclk: bounded by one hclk period
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# clk to hclk: no phase relation for a hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
