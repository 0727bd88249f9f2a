# ============================================================================
# revb1_cones.sdc : arrival times at the change logic, in ps
# ============================================================================

# Register outputs arrive early. The data nets of the changed registers
# arrive late, and the state register's latest of all. Its arrival is set
# beyond the real one, about 150 ps before the edge, so that mapping spends
# area to keep the fewest stages behind it.
create_clock -name clk -period 1176

set_input_delay 150 -clock clk [all_inputs]
set_input_delay 1050 -clock clk [get_ports {state_d[*] walker_state_d[*]}]
set_input_delay 900 -clock clk [get_ports {code_d[*] quantity_d[*] active_d enter_valid_d dir_ready_d rdata2_d}]
set_output_delay 60 -clock clk [all_outputs]
