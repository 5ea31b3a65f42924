# FILLER CELLS AWAY FROM LOGIC
# The top band is three quarters filler cells, whose Activ (20 to 30% of
# their area) held the die at 31.7% global Activ density, under the kit's
# 35%. Filler cells more than filler_clearance from any other cell are
# removed here, and flow/pampero/activ_fill.py draws Activ filler where
# they stood. Near logic they stay, so that no NWell notch is left.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set filler_clearance [expr {round(10.0 * $dbu)}]
set bin [expr {round(5.0 * $dbu)}]

# BINS NEAR LOGIC
# Every 5 um bin that the outline of a non-filler cell, grown by the
# clearance, touches is marked.
array set near {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {max(0, ([$box xMin] - $filler_clearance) / $bin)}]
  set x1 [expr {([$box xMax] + $filler_clearance) / $bin}]
  set y0 [expr {max(0, ([$box yMin] - $filler_clearance) / $bin)}]
  set y1 [expr {([$box yMax] + $filler_clearance) / $bin}]
  for {set x $x0} {$x <= $x1} {incr x} {
    for {set y $y0} {$y <= $y1} {incr y} {
      set near($x,$y) 1
    }
  }
}

# REMOVAL
set removed 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_fill_* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set clear 1
  for {set x [expr {[$box xMin] / $bin}]} {$clear && $x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      if { [info exists near($x,$y)] } {
        set clear 0
        break
      }
    }
  }
  if { $clear } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 949 "$removed filler cells away from logic removed"
