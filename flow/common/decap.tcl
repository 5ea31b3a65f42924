# DECAP
# Every 100 um tile of placed logic gets decap cells until they make up at
# least DECAP_SHARE of its cell area. They are placed before detailed
# routing, because as fill after routing they break Metal1 spacing. Each
# one starts on one of the tile's cells and is legalised to a free site.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set decap_tile [expr {round(100.0 * $dbu)}]
set decap_share [expr {[info exists ::env(DECAP_SHARE)] ? $::env(DECAP_SHARE) : 0.10}]
set decap_master [$db findMaster sg13g2_decap_8]
set decap_area [expr {double([$decap_master getWidth]) * [$decap_master getHeight] / $dbu / $dbu}]
set die [$block getDieArea]

set tile_area [dict create]
set tile_cells [dict create]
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
  set key [list [expr {($x - [$die xMin]) / $decap_tile}] [expr {($y - [$die yMin]) / $decap_tile}]]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[dict exists $tile_area $key]} {
    set area [expr {[dict get $tile_area $key] + $area}]
  }
  dict set tile_area $key $area
  dict lappend tile_cells $key [list $x $y]
}

set decap_count 0
foreach key [lsort [dict keys $tile_area]] {
  set area [dict get $tile_area $key]
  set count [expr {int(ceil($decap_share * $area / ((1.0 - $decap_share) * $decap_area)))}]
  set cells [dict get $tile_cells $key]
  set step [expr {max(1, [llength $cells] / ($count + 1))}]
  lassign $key column row
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells [expr {(($index + 1) * $step) % [llength $cells]}]] x y
    set inst [odb::dbInst_create $block $decap_master "decap_${column}_${row}_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr decap_count
  }
}
global_connect
utl::info FLW 971 "$decap_count decap cells in [dict size $tile_area] tiles"
