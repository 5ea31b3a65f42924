# SETUP REPAIR
# The peak and merge paths are deep enough that sizing at placement is worth
# its run time. As after the tree, the repair works in the functional mode,
# with scan_en and test_mode at 0, because the test paths can't meet the core
# period and would take its effort. Hold waits for the clock tree.
set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_pins
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp
unset_case_analysis $test_pins
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3

source [file join [file dirname $::env(POST_DETAIL_PLACE_TCL)] place_checks.tcl]
