# SCAN SHIFT MODE
set clk_period 40.0
set ring_clk_period 40.0

# Scan enable and test mode are held high for the whole shift, so only the
# chains and the clock gates' test enables are timed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] pampero.sdc]
