source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join $::env(COMMON_FLOW_DIR) eco.tcl]
set block [ord::get_db_block]

# DIODES AT SECTOR AND TABLE INPUT PINS
# block_pin_antennas.py planned one sg13g2_antennanp for each input pin of a
# sector or table whose net holds more metal than its limit with no diode or
# driver that the metal up to it joins; each stands in a free site with its
# pin under a wire of that part of the net. The diodes are fixed there, and
# the router joins them to the nets, which keep their wires.
set ::pin_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::pin_diodes 0
proc pin_diode { net_name x y orient } {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    utl::error FLW 1001 "diode plan names net $net_name, which the database lacks"
  }
  incr ::pin_diodes
  set index 0
  while { [$block findInst [set name block_pin_diode_$::env(PIN_DIODE_ROUND)_[incr index]]] ne "NULL" } {}
  set inst [odb::dbInst_create $block $::pin_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $touch
}

global_route -start_incremental
source $::env(PIN_DIODE_PLAN)
global_connect
utl::info FLW 1002 "$::pin_diodes diodes at sector and table input pins, placement violations: [check_placement -verbose]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_pin_diodes.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_pin_diodes_drc.rpt \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
utl::info FLW 1003 "antenna rounds after the pin diodes: [repair_antenna_rounds $::env(REPORTS_DIR)/5_2_pin_diodes_drc.rpt]"
check_antennas -report_file $::env(REPORTS_DIR)/pin_diodes_antenna.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
