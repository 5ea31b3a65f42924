# MEMORY BIST MODE
# Scan shift and test mode are off during a March run.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The sequencer's busy register is held active, so the March paths to the
# table collars and the sectors are timed with the sequencer running.
set_case_analysis 1 [get_pins {u_bist.busy$_DFFE_PN0P_/Q}]

source [file join [file dirname [info script]] pampero.sdc]
