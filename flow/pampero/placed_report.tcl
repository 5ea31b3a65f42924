source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set report_dir $::env(REPORTS_DIR)

# PLACED TIMING
# Functional mode, slow corner, placement parasitics and ideal clocks
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
# Setup is worst at the slow corner, so the summary over both corners is the slow one.
report_worst_slack -max -digits 3 > $report_dir/3_pampero_timing.rpt
report_tns -max -digits 3 >> $report_dir/3_pampero_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 3 >> $report_dir/3_pampero_timing.rpt

# GLOBAL ROUTE
source $::env(FASTROUTE_TCL)
source [file join [file dirname $::env(FASTROUTE_TCL)] global_route.tcl]
global_route -congestion_iterations 15 -allow_congestion -verbose \
  -congestion_report_file $report_dir/5_pampero_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $report_dir/5_pampero_timing.rpt
report_tns -max -digits 3 >> $report_dir/5_pampero_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 3 >> $report_dir/5_pampero_timing.rpt
orfs_write_db $::env(RESULTS_DIR)/5_pampero_groute.odb
