# FUNCTIONAL MODE
# Scan shift and test mode are off while the core runs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] pampero.sdc]
