# SUPPLY PINS
# Each TopMetal1 strap is a pin at its north and south ends only, so the
# sector's own drop analysis includes the full run of the straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_depth [expr {round(10.0 * $dbu)}]

foreach {net_name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial

  set ends 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getName] ne "TopMetal1"} {
        continue
      }
      foreach {bottom top} [list [$die yMin] [expr {[$die yMin] + $pin_depth}] \
                                 [expr {[$die yMax] - $pin_depth}] [$die yMax]] {
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus FIRM
        odb::dbBox_create $bpin $layer [$wire xMin] $bottom [$wire xMax] $top
        incr ends
      }
    }
  }
  utl::info FLW 921 "$net_name: $ends TopMetal1 strap ends made pins"
}
