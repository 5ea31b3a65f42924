# POST-ROUTE TIMING AND ELECTRICAL ECO
# Repair at global route works from estimates, and sign-off of the routed
# sector found setup, hold, slew and capacitance misses that the extraction
# shows (a window-bank flop driving 330 fF on a win_data output path, clock
# repeaters of drive 2 on 260 fF). This round repairs against the routed
# database's own extraction and then routes the whole sector again from
# new guides. The extraction rewrites the loaded wires and drops the
# router's min-area patches, so they can't be kept: an incremental detailed
# route of the changed nets alone met them at the SRAM pins and ports
# (DRT-1010) with 492,480 violations in its first pass. Antenna diodes go
# in inside the full route, and the database is written before the last
# extraction.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join $::env(COMMON_FLOW_DIR) tiles.tcl]
source [file join $::env(COMMON_FLOW_DIR) eco.tcl]

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
source $::env(SECTOR_SDC)
set_propagated_clock [all_clocks]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_and_read $::env(RESULTS_DIR)/5_2_eco.spef
set test_pins [get_ports {scan_en test_mode}]
report_eco_timing $test_pins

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

# ELECTRICAL MISSES AND WEAK DRIVERS
# repair_design works from its own wire estimates (EST-0027) and left the
# extracted slew and capacitance misses, so they are handled here from the
# extraction (flow/common/eco.tcl). A first version that mended only the
# misses left a flop of drive 1 on 270 fF and a buffer of drive 2 on 392 fF
# on the way to a win_data output once the sector was routed again (-0.46
# ns), and SRAM address and data pins over their slew limits at the fast
# corner. So an SRAM input pin over its limit gets a sg13g2_buf_4 of its
# own beside it, and every net over 1.2 ns of slew or 200 fF at any corner
# (against 2.5 ns and 300 fF) is driven harder. Clock nets are left to the
# repeater sizing above, ports' own nets to the port buffers.
set sram_buffers [buffer_macro_pins sg13g2_buf_4 eco_sram]
lassign [drive_harder 1.2 0.2 eco_drive] upsized buffered skipped
utl::info FLW 997 "electrical: $sram_buffers SRAM pins buffered, $upsized drivers upsized, $buffered buffered, $skipped nets left"
report_check_types -max_slew -max_capacitance -digits 3

# REPAIR
# Setup is repaired with scan_en and test_mode at 0, as sign-off holds them,
# and hold with both free, so that shift paths are covered too.
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_pins
repair_timing -setup -setup_margin 0.3 -repair_tns 100
unset_case_analysis $test_pins
repair_timing -hold -hold_margin 0.15
report_worst_slack -max
report_worst_slack -min

# DECAP
# The round's buffers and larger drives grow the tiles after the tree
# stage's decap went in, as they did at the top.
utl::info FLW 992 "[add_decap_cells 0.09 decap_eco] decap cells added"

# LEGALISE
detailed_placement
utl::info FLW 995 "placement violations after the ECO: [check_placement -verbose]"

# ROUTE AGAIN
# Every signal wire is taken out, and the sector is routed globally with
# the layer adjustments of its global route stage (global_route_pre.tcl).
utl::info FLW 996 "[destroy_signal_wires] signal nets to route again"

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.08
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.15
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# ANTENNA DIODES
# Diodes go into free sites with every other cell held, first on the global
# routes with a ratio margin of 30%, then after each detailed route while
# nets stay over the ratio, at most three times, with an incremental
# detailed route of the same session after each (flow/common/eco.tcl).
diodes_in_free_sites -ratio_margin 30 -iterations 5
utl::info FLW 998 "placement violations after the diodes: [check_placement -verbose]"
utl::info FLW 999 "antenna rounds after the detailed route: [route_with_diodes $::env(REPORTS_DIR)/5_2_eco_drc.rpt]"
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# TIMING OF THE NEW ROUTES
extract_and_read $::env(RESULTS_DIR)/5_2_eco.spef
report_eco_timing $test_pins
