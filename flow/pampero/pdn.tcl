set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set sectors {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sector" } {
    lappend sectors $inst
  }
}
set sectors [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $sectors]
set first_box [[lindex $sectors 0] getBBox]
set sector_y [expr {double([$first_box yMin]) / $dbu}]
set sector_top [expr {double([$first_box yMax]) / $dbu}]
set sector_width [expr {double([$first_box getDX]) / $dbu}]
set sector_pitch [expr {double([[[lindex $sectors 1] getBBox] xMin] - [$first_box xMin]) / $dbu}]

# Depth of the sector's TopMetal1 supply pins at its south end
set pin_depth ""
foreach mpin [[[[lindex $sectors 0] getMaster] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if { [[$box getTechLayer] getName] eq "TopMetal1" && [$box yMin] == 0 } {
      set depth [expr {double([$box yMax]) / $dbu}]
      if { $pin_depth eq "" || $depth > $pin_depth } {
        set pin_depth $depth
      }
    }
  }
}
if { $pin_depth eq "" } {
  utl::error FLW 931 "the sector has no TopMetal1 VDD pin on its south edge"
}

# TAP GAPS
# Each long edge has three VDD and three VSS taps near W/6, W/2 and 5W/6. The
# TopMetal2 strap nearest an edge belongs to one net, so the other net's taps
# pass through gaps that these blockages open in it while the grid is built.
# The tap stubs are drawn afterwards by taps.tcl.
set strap 10.0
set strap_space 5.0
set tap_width 20.0
set ::tap_width $tap_width
set pair_height [expr {2 * $strap + $strap_space}]
set south_pair_y [expr {$core_y + 1.0}]

# Both nets' end straps must lie on the sector's pin ends. Pins shallower than
# two full straps get two narrow straps, which the TM2.bR spacing does not cover.
set end_strap [expr {min($strap, ($pin_depth - 3.0) / 2)}]
set end_space [expr {$end_strap > 5.0 ? $strap_space : 2.0}]
set end_pair_height [expr {2 * $end_strap + $end_space}]
set end_pair_y [expr {$sector_y + 0.5}]
set north_pair_y [expr {$sector_top - 0.5 - $end_pair_height}]

# North VDD pins of every sector
set north_vdd_pins {}
foreach inst $sectors {
  set origin [expr {double([[$inst getBBox] xMin]) / $dbu}]
  foreach mpin [[[$inst getMaster] findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] eq "TopMetal1" && [$box yMax] == [[$inst getMaster] getHeight] } {
        lappend north_vdd_pins [expr {$origin + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}

set ::tap_gaps {}
foreach fraction {0.1667 0.5 0.8333} {
  # pdngen trims a cut strap back to its last via, so the two nets' taps stand
  # 100 um apart to keep each clear of the other's gap. The north VDD strap
  # has vias only on the sectors' pins, 85 um apart, so its tap moves onto
  # the nearest VDD pin.
  set centre [expr {round($die_width * $fraction)}]
  set vdd_x [expr {$centre - 50.0}]
  set vss_x [expr {$centre + 50.0}]
  set north_vdd_x ""
  foreach x $north_vdd_pins {
    if { $north_vdd_x eq "" || abs($x - $vdd_x) < abs($north_vdd_x - $vdd_x) } {
      set north_vdd_x $x
    }
  }
  set south_top [expr {$south_pair_y + $pair_height}]
  set north_bottom [expr {$north_pair_y + $end_strap + $end_space}]
  lappend ::tap_gaps [list VDD $vdd_x 0 $south_top $south_pair_y [expr {$south_pair_y + $strap}]]
  lappend ::tap_gaps [list VSS $vss_x 0 [expr {$south_pair_y + $strap}] {} {}]
  lappend ::tap_gaps [list VDD $north_vdd_x $north_bottom $die_height {} {}]
  lappend ::tap_gaps [list VSS $vss_x $north_pair_y $die_height $north_bottom [expr {$north_bottom + $end_strap}]]
}
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set ::gap_blockages {}
foreach gap $::tap_gaps {
  lassign $gap net x y0 y1 cut0 cut1
  if { $cut0 eq "" } {
    continue
  }
  # The blockage stops 1 um inside the cut strap, or pdngen cuts the narrow
  # neighbour strap 2 um away as well.
  lappend ::gap_blockages [odb::dbObstruction_create $block $tm2 \
    [expr {round(($x - $tap_width / 2 - $strap_space) * $dbu)}] [expr {round(($cut0 + 1.0) * $dbu)}] \
    [expr {round(($x + $tap_width / 2 + $strap_space) * $dbu)}] [expr {round(($cut1 - 1.0) * $dbu)}]]
}

# STACK GAPS BESIDE THE TABLES
# Every window and merge wire that passes a table turns into the corridor
# above it or the strip below it, and there the via stacks from TopMetal1 to
# the Metal1 rails took a quarter of the Metal3 and Metal5 tracks in each
# strap column. These blockages keep pdngen from dropping stacks in those two
# areas. The rows there are fed along Metal1 from the next straps out.
set keep_out 10.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x16_c2_bm_bist" } {
    continue
  }
  set box [$inst getBBox]
  set x_low [expr {round([$box xMin] - $keep_out * $dbu)}]
  set x_high [expr {round([$box xMax] + $keep_out * $dbu)}]
  set spans [list [list [$core yMin] [$box yMin]] [list [$box yMax] [$first_box yMin]]]
  foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach span $spans {
      lappend ::gap_blockages [odb::dbObstruction_create $block $layer $x_low [lindex $span 0] $x_high [lindex $span 1]]
    }
  }
}

# TOP BAND AND CHANNEL GRID
# TopMetal1 pairs repeat sixteen times a sector pitch with one pair centred in
# every channel and side margin. Those pairs run the full height and join the
# band's TopMetal2 straps to the straps over the sectors' south end pins.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
# A pitch of 0.48 um steps splits into sixteen on the 5 nm grid.
set tm1_pitch [expr {$sector_pitch / 16}]
set tm1_width 5.5
set tm1_space 2.0
set first_channel [expr {[$first_box xMin] / double($dbu) - ($sector_pitch - $sector_width) / 2}]
set tm1_offset [expr {round(fmod($first_channel - $tm1_width - $tm1_space / 2 - $core_x, $tm1_pitch) * 200) / 200.0}]
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_space \
  -pitch $tm1_pitch -offset $tm1_offset -starts_with POWER

# TopMetal2 pairs are 10 um wide and 5 um apart (TM2.bR). Five pairs cover the
# band, one lies over the sectors' south end pins and one over their north end
# pins. Offsets are taken to the first strap's centre line.
set pair_pitch [expr {($end_pair_y - $strap_space - $pair_height - $south_pair_y) / 4}]
add_pdn_stripe -grid top -layer TopMetal2 -width $strap -spacing $strap_space \
  -pitch $pair_pitch -offset [expr {$south_pair_y + $strap / 2 - $core_y}] -number_of_straps 5 -starts_with GROUND
add_pdn_stripe -grid top -layer TopMetal2 -width $end_strap -spacing $end_space \
  -pitch $pair_pitch -offset [expr {$end_pair_y + $end_strap / 2 - $core_y}] -number_of_straps 1 -starts_with GROUND
add_pdn_stripe -grid top -layer TopMetal2 -width $end_strap -spacing $end_space \
  -pitch $pair_pitch -offset [expr {$north_pair_y + $end_strap / 2 - $core_y}] -number_of_straps 1 -starts_with GROUND
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# SECTORS
# Their supply pins are the TopMetal1 strap ends, reached from TopMetal2 only.
define_pdn_grid -name sector -macro -cells sector
add_pdn_connect -grid sector -layers {TopMetal1 TopMetal2}

# TABLES
# The Metal4 pins run upright. Two Metal5 pairs cross them, one over the VDD!
# pin stubs at the bottom and one over VDDARRAY!, which leaves the rest of
# Metal5 over the tables for the window buses.
define_pdn_grid -name table -macro -cells RM_IHPSG13_1P_512x16_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid table -layer Metal5 -width 3.0 -spacing 2.0 -pitch 48.0 -offset 10.0 \
  -number_of_straps 2 -starts_with POWER
add_pdn_connect -grid table -layers {Metal4 Metal5}
add_pdn_connect -grid table -layers {Metal5 TopMetal1}
