set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc add_diode { net x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] sector_diode_[incr ::diode_count]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# DIODES AT THE SECTOR EDGE
# The sector's abstract gives its pins no antenna values, so the checker
# can't see a long top wire that ends on a sector input, or a gate whose
# input wire starts at a sector output. A diode is placed beside the sector
# pin of every input net and beside every gate that a sector drives, and
# the legaliser moves each to the nearest free site.
set ::diode_count 0
set keep_out [expr {round(12.0 * $dbu)}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sector" } {
    continue
  }
  set origin [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set pin_box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
      add_diode $net [expr {[$origin xMin] + [$pin_box xMin]}] [expr {[$origin yMin] - $keep_out}]
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if { [$load isInputSignal] && [[$load_inst getMaster] getType] ne "BLOCK" } {
        lassign [$load_inst getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}

# TILE TOP-UP
# The diodes land in the tiles along the sectors' south edge after decap and
# spares went in, and the tree and repair buffers fill the merge tiles, which
# left those tiles at 5.7% decap and 1.5% spares. Each tile of the check's
# grid (from the die origin) that is short of the goals below gets more
# decap cells, or more spare gates with inputs tied low. They start on the
# tile's own cells, taken at a prime stride so that they spread over the
# tile, and the legaliser moves them to free sites.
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

set db [ord::get_db]

# DECAP
set decap_master [$db findMaster sg13g2_decap_8]
set decap_area [expr {double([$decap_master getWidth]) * [$decap_master getHeight] / $dbu / $dbu}]
set decap_goal 0.10
lassign [tile_areas [expr {round(100.0 * $dbu)}] sg13g2_decap_*] cells kept anchors
set added 0
dict for {key area} $cells {
  set have [expr {[dict exists $kept $key] ? [dict get $kept $key] : 0.0}]
  set count [expr {int(ceil(($decap_goal * $area - $have) / ((1.0 - $decap_goal) * $decap_area)))}]
  set spots [dict get $anchors $key]
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $spots [expr {($k * 7919) % [llength $spots]}]] x y
    set inst [odb::dbInst_create $block $decap_master "decap_top_[join $key _]_$k"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr added
  }
}
utl::info FLW 946 "$added decap cells added in tiles under [expr {$decap_goal * 100}]%"

# SPARES
set spare_goal 0.03
set spare_masters {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_mux2_1 sg13g2_a21oi_1}
set tie_master [$db findMaster sg13g2_tielo]
set group_area [expr {double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu}]
foreach name $spare_masters {
  set master [$db findMaster $name]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lassign [tile_areas [expr {round(150.0 * $dbu)}] spare*] cells kept anchors
set added 0
set touch {}
dict for {key area} $cells {
  set have [expr {[dict exists $kept $key] ? [dict get $kept $key] : 0.0}]
  set groups [expr {int(ceil(($spare_goal * $area - $have) / ((1.0 - $spare_goal) * $group_area)))}]
  set spots [dict get $anchors $key]
  for {set group 0} {$group < $groups} {incr group} {
    lassign [lindex $spots [expr {($group * 7919) % [llength $spots]}]] x y
    set prefix "spare_top_[join $key _]_$group"
    set low [odb::dbNet_create $block "${prefix}_low"]
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    [$tie findITerm L_LO] connect $low
    lappend touch $tie
    set index 0
    foreach name $spare_masters {
      set inst [odb::dbInst_create $block [$db findMaster $name] "${prefix}_[incr index]"]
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
utl::info FLW 947 "$added spare groups added in tiles under [expr {$spare_goal * 100}]%"
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] spare_ties.tcl]

# Supplies are joined before dont_touch, which global_connect skips.
global_connect
foreach inst $touch {
  $inst setDoNotTouch 1
}
detailed_placement
utl::info FLW 945 "$::diode_count diodes at the sector edges, placement violations: [check_placement -verbose]"

source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] global_route.tcl]

# FUNCTIONAL MODE FOR THE REPAIR
# The repair after global routing works with scan_en and test_mode at 0, as
# the repair after the tree does (cts_post.tcl).
set_case_analysis 0 [get_ports {scan_en test_mode}]

# HOLD AT THE SECTOR PINS
# As after the tree (cts_post.tcl), hold into the sector pins is repaired
# with more uncertainty on their clock pins.
set_clock_uncertainty -hold $::env(SECTOR_HOLD_UNCERTAINTY) \
  [get_pins -of_objects [get_cells -filter "ref_name == sector" *] -filter "name == clk"]
