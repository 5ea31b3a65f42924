source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file join $::env(COMMON_FLOW_DIR) eco.tcl]
source [file join $::env(COMMON_FLOW_DIR) tiles.tcl]

# DIODES
# Diodes go into free sites only, every other cell held, and port nets,
# which cts_post.tcl holds against repair, may take one
# (diodes_in_free_sites in flow/common/eco.tcl). When the legaliser was
# free to move neighbours, the router had to redo thousands of their wires.
# One round took 192 nets to 2 on the fourth pass, so rounds repeat, at
# most three, while nets stay over the ratio.
set before [check_antennas]
set rounds [repair_antenna_rounds $::env(REPORTS_DIR)/5_2_antenna_eco_drc.rpt]
utl::info FLW 980 "antenna repair on the routed sector: $before nets before, $rounds rounds"

# SPARES
# The tree, repair and decap grow tiles after the spares went in at
# placement, which left one tile at 1.79%. Tiles under the goal get more
# groups in free sites, every other cell held, and their tie nets are
# routed.
# The tie nets need guides, so the global router watches the additions: a
# first version without it left all ten tie nets open, which its detailed
# route did not report.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental
set spare_groups [add_spare_groups 0.024 spare_eco]
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spare_eco.rpt
utl::info FLW 982 "$spare_groups spare groups added, placement violations: [check_placement -verbose]"
if { $spare_groups > 0 } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_spare_eco_drc.rpt \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
  utl::info FLW 983 "antenna rounds after the spares: [repair_antenna_rounds $::env(REPORTS_DIR)/5_2_spare_eco_drc.rpt]"
}
check_antennas -report_file $::env(REPORTS_DIR)/antenna_eco.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
