source [file join $::env(COMMON_FLOW_DIR) eco.tcl]

# ELECTRICAL MISSES ON THE GLOBAL ROUTES
# Hold buffers of the flow's repair were routed onto up to 350 fF (at most
# 300), which repair on the routed top could not mend. The misses that the
# global routes show are mended here, table input pins with a buffer of
# their own and other nets by a stronger driver (flow/common/eco.tcl), and
# the changed nets are routed again.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
# The flow's repair on the global routes strings rebuffer cells in series as
# it does after the tree (eight on 60 um of the read-address logic, 1.1 ns):
# chains of four or more are taken out (rebuffer_chains.tcl).
source [file join [file dirname $::env(POST_GLOBAL_ROUTE_TCL)] rebuffer_chains.tcl]
set table_buffers [buffer_macro_pins sg13g2_buf_4 grt_table]
lassign [drive_harder {} {} grt_drive] upsized buffered skipped
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_drive.rpt
utl::info FLW 989 "on the global routes: $table_buffers table pins buffered, $upsized drivers upsized, $buffered buffered, $skipped nets left"

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3
