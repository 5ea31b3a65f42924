###############################################################################
# Created by write_sdc
###############################################################################
current_design block
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 40.000000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 2.000000 -clock [get_clocks {clk}] -add_delay -reference_pin [get_pins {result_reg_0/CLK}] [get_ports {data[0]}]
set_input_delay 2.000000 -clock [get_clocks {clk}] -add_delay -reference_pin [get_pins {result_reg_0/CLK}] [get_ports {data[1]}]
