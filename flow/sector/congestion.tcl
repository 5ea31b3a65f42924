# PLACED DATABASE
read_db $::env(CONGESTION_ODB)
foreach lib $::env(CONGESTION_LIBS) {
  read_liberty $lib
}
read_sdc $::env(SECTOR_SDC)
source $::env(SECTOR_FLOW_DIR)/fastroute.tcl

# GLOBAL ROUTE
# Congestion is allowed so that the overflow and its map are reported
# rather than ending the run.
global_route -allow_congestion -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(CONGESTION_REPORT)

# TIMING ON ROUTE ESTIMATES
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 2
