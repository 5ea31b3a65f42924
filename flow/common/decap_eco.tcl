source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join $::env(COMMON_FLOW_DIR) tiles.tcl]

# DECAP TOP-UP
# The last rounds' buffers grow tiles after the global route's top-up: on
# the top of the fifth pass three 100 um tiles ended under 8% (5.08% at
# worst). Tiles under the goal get sg13g2_decap_8 cells in free sites with
# every other cell held. They have no signal pin, so only the supplies are
# joined, and the router then checks the design and mends what they touch.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set added [add_decap_cells 0.09 decap_eco]
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
utl::info FLW 958 "$added decap cells added, placement violations: [check_placement -verbose]"
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_decap_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
