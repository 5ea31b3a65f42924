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

# ANTENNA DIODES ON THE GLOBAL ROUTES
# In the second clean run the detailed route left 159 nets over the antenna
# ratio, nearly all single-sink nets of 300 to 500 um (window-output
# registers to their port buffers, repair buffers to far loads), under the
# 500 um reach of the far-sink diodes (antennas.tcl). The diodes added after
# that route made the router redo the whole sector, and its round ran over
# three hours. The antenna check on the global routes of the same database
# named 131 nets, 113 of them among the 159, and diodes for them took 9 s.
# Diodes go into free sites, every other cell held, and nets held against
# repair may take one and are held again. What the detailed route still
# leaves goes to the antenna round after it (antenna_eco.tcl).
set block [ord::get_db_block]
set held_insts {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}
set diodes_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_antennanp]]
repair_antennas -diode_only -iterations 2
foreach inst $held_insts {
  $inst setPlacementStatus PLACED
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
set diodes_after [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_antennanp]]
utl::info FLW 810 "[expr {$diodes_after - $diodes_before}] antenna diodes on the global routes, placement violations: [check_placement -verbose]"
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3
