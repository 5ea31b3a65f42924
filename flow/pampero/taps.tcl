set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set tap_width $::tap_width

foreach blockage $::gap_blockages {
  odb::dbObstruction_destroy $blockage
}

# TAPS
# Each tap is a TopMetal2 stub from the die edge to its own strap, and a pin.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
}
foreach gap $::tap_gaps {
  lassign $gap net_name x y0 y1
  set net [$block findNet $net_name]
  set wire [lindex [$net getSWires] 0]
  set box [list [expr {round(($x - $tap_width / 2) * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x + $tap_width / 2) * $dbu)}] [expr {round($y1 * $dbu)}]]
  odb::dbSBox_create $wire $tm2 {*}$box STRIPE
  set pin [odb::dbBPin_create [$block findBTerm $net_name]]
  odb::dbBox_create $pin $tm2 {*}$box
  $pin setPlacementStatus FIRM
}
