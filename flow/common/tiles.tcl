# TILES OF THE PLACEMENT CHECKS
# Tiles follow the die origin, as the project's decap and spare check counts
# them. Cells of a block master, fill cells and unplaced cells are left out.
proc tile_key { box tile } {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
  return [list [expr {$x / $tile}] [expr {$y / $tile}]]
}

proc tile_areas { tile pattern } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells [dict create]
  set kept [dict create]
  set anchors [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$inst isPlaced] || [string match sg13g2_fill* [$master getName]] } {
      continue
    }
    set key [tile_key [$inst getBBox] $tile]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set sum [expr {[dict exists $cells $key] ? [dict get $cells $key] : 0.0}]
    dict set cells $key [expr {$sum + $area}]
    if { [string match $pattern [$inst getName]] || [string match $pattern [$master getName]] } {
      set sum [expr {[dict exists $kept $key] ? [dict get $kept $key] : 0.0}]
      dict set kept $key [expr {$sum + $area}]
    }
    dict lappend anchors $key [$inst getLocation]
  }
  return [list $cells $kept $anchors]
}

# SPARE TOP-UP
# Each 150 um tile whose spare share is under the goal gets more groups of
# spare gates, inputs tied low by one tie cell a group. They start on the
# tile's own cells at a prime stride and are left for the legaliser.
proc add_spare_groups { goal prefix } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set masters {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_mux2_1 sg13g2_a21oi_1}
  set tie_master [$db findMaster sg13g2_tielo]
  set group_area [expr {double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu}]
  foreach name $masters {
    set master [$db findMaster $name]
    set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  lassign [tile_areas [expr {round(150.0 * $dbu)}] spare*] cells kept anchors
  set added 0
  set touch {}
  dict for {key area} $cells {
    set have [expr {[dict exists $kept $key] ? [dict get $kept $key] : 0.0}]
    set groups [expr {int(ceil(($goal * $area - $have) / ((1.0 - $goal) * $group_area)))}]
    set spots [dict get $anchors $key]
    for {set group 0} {$group < $groups} {incr group} {
      lassign [lindex $spots [expr {($group * 7919) % [llength $spots]}]] x y
      set name "${prefix}_[join $key _]_$group"
      set low [odb::dbNet_create $block "${name}_low"]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      [$tie findITerm L_LO] connect $low
      lappend touch $tie
      set index 0
      foreach master $masters {
        set inst [odb::dbInst_create $block [$db findMaster $master] "${name}_[incr index]"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" } {
            $iterm connect $low
          }
        }
        lappend touch $inst
      }
      incr added
    }
  }

  # Supplies are joined before dont_touch, which global_connect skips.
  global_connect
  foreach inst $touch {
    $inst setDoNotTouch 1
  }
  return $added
}

# DECAP TOP-UP
# Each 100 um tile whose decap share is under the goal gets more
# sg13g2_decap_8 cells, which start on the tile's own cells at a prime
# stride and are left for the legaliser.
proc add_decap_cells { goal prefix } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster sg13g2_decap_8]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lassign [tile_areas [expr {round(100.0 * $dbu)}] sg13g2_decap*] cells kept anchors
  set added 0
  dict for {key total} $cells {
    set have [expr {[dict exists $kept $key] ? [dict get $kept $key] : 0.0}]
    set count [expr {int(ceil(($goal * $total - $have) / ((1.0 - $goal) * $area)))}]
    set spots [dict get $anchors $key]
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $spots [expr {($k * 7919) % [llength $spots]}]] x y
      set inst [odb::dbInst_create $block $master "${prefix}_[join $key _]_$k"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr added
    }
  }
  global_connect
  return $added
}
