source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file join $::env(COMMON_FLOW_DIR) eco.tcl]

# DIODES
# Diodes go into free sites only, every other cell held, and port nets,
# which cts_post.tcl holds against repair, may take one
# (diodes_in_free_sites in flow/common/eco.tcl). When the legaliser was
# free to move neighbours, the router had to redo thousands of their wires.
set before [check_antennas]
diodes_in_free_sites
utl::info FLW 980 "antenna repair on the routed sector: $before nets before"

# ROUTE THE DIODES
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_antenna_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $::env(REPORTS_DIR)/antenna_eco.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
