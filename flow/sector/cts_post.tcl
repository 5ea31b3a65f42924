# PORT BUDGETS AFTER THE TREE
# The SDC counts its port budgets from the mean clock arrival once the tree
# is built, so it is read again before repair.
set ::clock_tree_built 1
source $::env(SECTOR_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# DECAP
source [file join $::env(COMMON_FLOW_DIR) decap.tcl]
detailed_placement
optimize_mirroring
utl::info FLW 972 "placement violations after decap: [check_placement -verbose]"

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}
