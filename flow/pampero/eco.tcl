# POST-ROUTE TIMING AND ELECTRICAL ECO OF THE TOP
# Sign-off of the routed top found the crossing's read address
# (u_xing.bc_rd_addr) 0.55 ns short of setup from clu_bx: its registers
# were clocked at 5.40 ns at slow, 0.6 ns before the register that the 4.2
# ns input budget counts from, while the tree stage's estimate had put them
# near it, so its skew repeaters (cts_post.tcl) gave them one buffer. Hold
# buffers drove up to 350 fF (at most 300). This round works from the
# routed top's own extraction: it clocks the registers that end short
# cluster-input paths later, drives the nets over their limits harder,
# repairs setup and hold, and routes the whole top again from new guides,
# with antenna diodes inside that route (flow/common/eco.tcl). The first
# extraction leaves the loaded wires unfit for routing, which is why every
# signal wire is destroyed before the route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join $::env(COMMON_FLOW_DIR) eco.tcl]
source [file join $::env(COMMON_FLOW_DIR) tiles.tcl]

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_and_read $::env(RESULTS_DIR)/5_2_eco.spef
set test_pins [get_ports {scan_en test_mode}]
report_eco_timing $test_pins

# CLUSTER INPUT SKEW
# Registers whose worst path from a cluster pin has less than skew_goal of
# slack in the functional mode get sg13g2_buf_2 repeaters ahead of their
# clock pins, one for each 0.1 ns short of the goal, at most eight. They
# are port registers, which sign-off's clocks check keeps within 0.5 ns of
# the mean clock arrival at every corner: a trial without that bound put
# u_xing.bc_rd_addr 0.83 ns after the mean at slow and 0.53 ns at typical.
# So no register is taken past skew_bound after the mean at slow, measured
# as sign-off measures it (mean_clock_arrival of the SDC's helper, each
# register midway between its early and late arrival), and each repeater
# is counted at 0.105 ns.
set skew_goal 0.2
set skew_step 0.1
set skew_bound 0.4
set repeater_delay 0.105
set mean_slow [mean_clock_arrival clk slow]
proc arrival_slow { pin } {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $found clk slow] * 1e9}]
}
set_case_analysis 0 $test_pins
set skew_pins [dict create]
set skew_slack [dict create]
foreach path_end [find_timing_paths -from [get_ports clu_*] -path_delay max \
                    -group_path_count 500 -endpoint_path_count 1 -slack_max $skew_goal] {
  set inst [[$path_end pin] instance]
  set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
  if { $clock_pin eq "" } {
    continue
  }
  set net_name [[[sta::sta_to_db_pin $clock_pin] getNet] getName]
  dict lappend skew_pins $net_name [get_full_name $clock_pin]
  set slack [$path_end slack]
  if { ![dict exists $skew_slack $net_name] || $slack < [dict get $skew_slack $net_name] } {
    dict set skew_slack $net_name $slack
  }
}
set skewed 0
set skew_registers 0
dict for {net_name pins} $skew_pins {
  set pins [lsort -unique $pins]
  set short [expr {$skew_goal - [dict get $skew_slack $net_name] * 1e9}]
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [arrival_slow [get_pins $pin]])}]
  }
  set room [expr {$mean_slow + $skew_bound - $latest}]
  set count [expr {min(8, int(ceil($short / $skew_step)), int(floor($room / $repeater_delay)))}]
  if { $count <= 0 } {
    continue
  }
  incr skew_registers [llength $pins]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [iterm_xy [sta::sta_to_db_pin [get_pins $pin]]] px py
    set x [expr {$x + $px / [llength $pins]}]
    set y [expr {$y + $py / [llength $pins]}]
  }
  for {set k 1} {$k <= $count} {incr k} {
    set net [get_nets -of_objects [get_pins [lindex $pins 0]]]
    insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins [get_pins $pins] \
      -location [list $x $y] -buffer_name clk_eco_skew_[incr skewed] -net_name clk_eco_skew_net_$skewed
  }
}
unset_case_analysis $test_pins
utl::info FLW 961 [format "%d skew repeaters ahead of %d cluster input registers, mean clock arrival %.3f ns at slow" \
  $skewed $skew_registers $mean_slow]

# ELECTRICAL MISSES AND WEAK DRIVERS
# As in the sector's round: macro input pins over their limits get a
# buffer of their own, and nets over 1.2 ns or 200 fF are driven harder.
set macro_buffers [buffer_macro_pins sg13g2_buf_4 eco_macro]
lassign [drive_harder 1.2 0.2 eco_drive] upsized buffered skipped
utl::info FLW 962 "electrical: $macro_buffers macro pins buffered, $upsized drivers upsized, $buffered buffered, $skipped nets left"

# REPAIR
# Setup in the functional mode, hold with the test pins free, with the
# hold uncertainty of the flow on the sector clock pins (cts_post.tcl) and
# a margin of 0.15 ns: a margin of 0.1 ns left a scan path into a skewed
# register 0.017 ns short at fast after the new routes. A hold buffer of
# the repair drove 314 fF in that trial, so the weak drivers are looked
# for again after it, and hold is repaired once more.
proc repair_hold {} {
  set sector_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == sector" *] -filter "name == clk"]
  set_clock_uncertainty -hold $::env(SECTOR_HOLD_UNCERTAINTY) $sector_clock_pins
  repair_timing -hold -hold_margin 0.15
  set_clock_uncertainty -hold 0.05 $sector_clock_pins
}
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_pins
repair_timing -setup -setup_margin 0.2 -repair_tns 100
unset_case_analysis $test_pins
repair_hold
lassign [drive_harder 1.2 0.2 eco_hold_drive] upsized buffered skipped
utl::info FLW 967 "after hold repair: $upsized drivers upsized, $buffered buffered, $skipped nets left"
repair_hold
report_eco_timing $test_pins

# DECAP AND SPARES
# The round's buffers and larger drives grow the tiles after the tree
# stage's decap went in: a trial without this step left 15 of 91 tiles
# under 8% decap, 0.85% at worst.
utl::info FLW 968 "[add_decap_cells 0.10 decap_eco] decap cells added"
utl::info FLW 969 "[add_spare_groups 0.025 spare_eco] spare groups added"

# LEGALISE
detailed_placement
utl::info FLW 963 "placement violations after the ECO: [check_placement -verbose]"

# ROUTE AGAIN
utl::info FLW 964 "[destroy_signal_wires] signal nets to route again"
source $::env(FASTROUTE_TCL)
source [file join [file dirname $::env(FASTROUTE_TCL)] global_route.tcl]
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -verbose
diodes_in_free_sites -ratio_margin 30 -iterations 5
utl::info FLW 965 "placement violations after the diodes: [check_placement -verbose]"
utl::info FLW 966 "antenna rounds after the detailed route: [route_with_diodes $::env(REPORTS_DIR)/5_2_eco_drc.rpt]"
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.log

# The database is written ahead of the extraction, which strips the
# router's patches from the wires in memory.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# TIMING OF THE NEW ROUTES
extract_and_read $::env(RESULTS_DIR)/5_2_eco.spef
report_eco_timing $test_pins
