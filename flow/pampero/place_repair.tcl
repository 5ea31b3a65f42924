# SETUP REPAIR
# The peak and merge paths are deep enough that sizing at placement is worth
# its run time. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3

source [file join [file dirname $::env(POST_DETAIL_PLACE_TCL)] place_checks.tcl]
