# MEMORY BIST MODE
# Scan shift and test mode are off during a March run.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The collar's mode pipeline is held in its BIST state, so the macros see
# BIST_EN high and only their BIST ports are timed. The bist_en port feeds
# the first stage and is held with it.
set_case_analysis 1 [get_ports bist_en]
set_case_analysis 1 [get_pins {u_sector_bist/mode\[0\]$_DFF_PN0_/Q}]
set_case_analysis 1 [get_pins {u_sector_bist/mode\[1\]$_DFF_PN0_/Q}]
set_case_analysis 1 [get_pins {u_sector_bist/mode\[2\]$_DFF_PN0_/Q}]

# CLOCK DRIVER
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]

source [file join [file dirname [info script]] sector.sdc]
