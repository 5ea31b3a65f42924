# SCAN SHIFT MODE
set clk_period 40.0

# Scan enable and test mode are held high for the whole shift, so only the
# chains and the clock gates' test enables are timed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# CLOCK DRIVER
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]

source [file join [file dirname [info script]] sector.sdc]
