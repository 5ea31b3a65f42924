# POST-ROUTE TIMING AND ELECTRICAL ECO
# Repair at global route works from estimates, and sign-off of the routed
# sector found setup, hold, slew and capacitance misses that the extraction
# shows (a window-bank flop driving 330 fF on a win_data output path, clock
# repeaters of drive 2 on 260 fF). This round repairs against the routed
# database's own extraction and then routes the whole sector again from
# new guides. An incremental detailed route of the changed nets alone met
# its own wires at the SRAM pins and ports (DRT-1010) and 492,480
# violations in its first pass.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
source [file join $::env(COMMON_FLOW_DIR) tiles.tcl]

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
source $::env(SECTOR_SDC)
set_propagated_clock [all_clocks]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# CLOCK REPEATERS
# repair_clock_nets sizes its repeaters to the Liberty slew limit, which
# left 260 fF on a drive-2 repeater ahead of the strip-input registers: they
# were clocked 0.77 ns after the mean arrival, and five clock pins saw over
# 150 ps of slew at typical. Every repeater on a clock net is made drive 16.
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![regexp {(^|/)(wire|max_length)[0-9]+$} $name] || $master eq "sg13g2_buf_16" } {
    continue
  }
  set output [$inst findITerm X]
  if { $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" } {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
  incr resized
}
utl::info FLW 993 "$resized clock repeaters made drive 16"

# SPARES
# The tree, repair, decap and diodes grew one tile after the spares were
# sized, which left it at 1.90%.
utl::info FLW 994 "[add_spare_groups 0.024 spare_eco] spare groups added"

# REPAIR
# Setup is repaired with scan_en and test_mode at 0, as sign-off holds them,
# and hold with both free, so that shift paths are covered too.
repair_design -slew_margin 10 -cap_margin 10
set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_pins
repair_timing -setup -setup_margin 0.1 -repair_tns 100
unset_case_analysis $test_pins
repair_timing -hold -hold_margin 0.05
report_worst_slack -max
report_worst_slack -min

# LEGALISE
detailed_placement
utl::info FLW 995 "placement violations after the ECO: [check_placement -verbose]"

# ROUTE AGAIN
# Every signal wire is taken out, and the sector is routed globally with
# the layer adjustments of its global route stage (global_route_pre.tcl).
set destroyed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 996 "$destroyed signal nets to route again"

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.08
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.15
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
if { ![design_is_routed] } {
  error "sector ECO left unrouted nets"
}
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.log

# TIMING OF THE NEW ROUTES
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
