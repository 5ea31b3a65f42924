# FUNCTIONAL MODE
# Scan shift and test mode are off while the core runs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# CLOCK DRIVER
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]

source [file join [file dirname [info script]] sector.sdc]
