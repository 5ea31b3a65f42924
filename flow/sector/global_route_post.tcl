source [file join $::env(COMMON_FLOW_DIR) eco.tcl]

# ELECTRICAL MISSES ON THE GLOBAL ROUTES
# The flow's repair sizes buffers from Steiner estimates, and the incremental
# route that follows it can take a net round an SRAM. A window-bank flop of
# drive 1 was left on 479 fF that way, 340 um from the buffer that repair
# gave it. The misses that the global routes show are mended here, SRAM
# input pins with a buffer of their own and other nets by a stronger driver
# (flow/common/eco.tcl), and the changed nets are routed again.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
set sram_buffers [buffer_macro_pins sg13g2_buf_4 grt_sram]
lassign [drive_harder {} {} grt_drive] upsized buffered skipped
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_drive.rpt
utl::info FLW 988 "on the global routes: $sram_buffers SRAM pins buffered, $upsized drivers upsized, $buffered buffered, $skipped nets left"

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3
