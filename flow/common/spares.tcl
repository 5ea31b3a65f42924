# SPARE CELLS
# Every 150 um tile of placed logic gets groups of spare gates and a flop,
# inputs tied low, until spares make up at least SPARE_SHARE of its cell
# area. The tiles follow the die origin, as the tile check counts them. The
# gates are dont_touch. The flop is left free, because a dont_touch flop
# stops the clock tree builder, and it hangs on the clock so that no
# register stays unclocked.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_tile [expr {round(150.0 * $dbu)}]
set spare_share [expr {[info exists ::env(SPARE_SHARE)] ? $::env(SPARE_SHARE) : 0.028}]
set spare_masters {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_dfrbpq_1}
set spare_tie [$db findMaster sg13g2_tielo]
set die [$block getDieArea]
set spare_clock [[$block findBTerm [expr {[info exists ::env(SPARE_CLOCK)] ? $::env(SPARE_CLOCK) : "clk"}]] getNet]
set spare_touch {}

# CELL AREA PER TILE
set tile_area [dict create]
set tile_x [dict create]
set tile_y [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  if {[string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {($x - [$die xMin]) / $spare_tile}] [expr {($y - [$die yMin]) / $spare_tile}]]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[dict exists $tile_area $key]} {
    set area [expr {[dict get $tile_area $key] + $area}]
  }
  dict set tile_area $key $area
  dict lappend tile_x $key $x
  dict lappend tile_y $key $y
}

set group_area [expr {double([$spare_tie getWidth]) * [$spare_tie getHeight] / $dbu / $dbu}]
foreach name $spare_masters {
  set master [$db findMaster $name]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# GROUPS
# A group stands at a tile's own cells, so that legalising moves it little.
set spare_count 0
foreach key [lsort [dict keys $tile_area]] {
  set area [dict get $tile_area $key]
  set groups [expr {int(ceil($spare_share * $area / ((1.0 - $spare_share) * $group_area)))}]
  set xs [dict get $tile_x $key]
  set ys [dict get $tile_y $key]
  set step [expr {max(1, [llength $xs] / ($groups + 1))}]
  lassign $key column row
  for {set group 0} {$group < $groups} {incr group} {
    set anchor [expr {(($group + 1) * $step) % [llength $xs]}]
    set x [lindex $xs $anchor]
    set y [lindex $ys $anchor]
    set prefix "spare_${column}_${row}_${group}"
    set tie_net [odb::dbNet_create $block "${prefix}_low"]
    set tie [odb::dbInst_create $block $spare_tie "${prefix}_tie"]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    [$tie findITerm L_LO] connect $tie_net
    lappend spare_touch $tie
    set index 0
    foreach name $spare_masters {
      set inst [odb::dbInst_create $block [$db findMaster $name] "${prefix}_$index"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
          $iterm connect $spare_clock
        } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      if {![string match *dfr* $name]} {
        lappend spare_touch $inst
      }
      incr index
      incr spare_count
    }
  }
}
# Supplies are joined before dont_touch, which global_connect skips.
global_connect
foreach inst $spare_touch {
  $inst setDoNotTouch 1
}
utl::info FLW 970 "$spare_count spare cells in [dict size $tile_area] tiles"
