set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

proc snap { value step } {
  return [expr {round($value / $step) * $step}]
}

# Bits of each bus LSB first, then the single-bit controls in the order given
proc ordered_ports { names } {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [regexp "^${name}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index] } {
        lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
      }
    }
    if { $bits eq "" } {
      utl::error FLW 911 "no port matches $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# Centre of sector K's own strip pins, so that each strip bus runs straight up
proc strip_centre { index } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst u_sector$index]
  set low ""
  set high ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if { ![string match strip_* [$mterm getName]] } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if { $low eq "" || $x < $low } {
          set low $x
        }
        if { $high eq "" || $x > $high } {
          set high $x
        }
      }
    }
  }
  if { $low eq "" } {
    utl::error FLW 913 "the sector has no strip pins"
  }
  return [expr {([[$inst getBBox] xMin] + ($low + $high) / 2.0) / $dbu}]
}

# Pins of one group alternate between Metal2 and Metal4 at two tracks a pin,
# as on the sector's edge, so that pins on one layer stand 1.92 um apart.
proc place_south_group { ports centre } {
  set pitch 0.96
  set x [snap [expr {$centre - ([llength $ports] - 1) * $pitch / 2}] 0.48]
  set layer_index 0
  foreach port $ports {
    set layer [lindex {Metal2 Metal4} [expr {$layer_index % 2}]]
    place_pin -pin_name $port -layer $layer -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr layer_index
  }
}

# A strip group under a table moves outward until it clears the table by
# 10 um, because its wires can only pass the table on Metal5 and TopMetal1.
proc clear_of_tables { ports centre } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {([llength $ports] - 1) * 0.96 / 2 + 10.0}]
  set die_centre [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x16_c2_bm_bist" } {
      continue
    }
    set low [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set high [expr {[[$inst getBBox] xMax] / double($dbu)}]
    if { $centre + $half > $low && $centre - $half < $high } {
      set centre [expr {$centre < $die_centre ? $low - $half : $high + $half}]
    }
  }
  return $centre
}

# SOUTH EDGE
# Order west to east is fixed by the link receivers and the result serializer.
foreach index {0 1} {
  set ports [ordered_ports [list s${index}_strip_data s${index}_strip_valid s${index}_strip_first]]
  place_south_group $ports [clear_of_tables $ports [strip_centre $index]]
}
set cluster_ports [ordered_ports {clu_data clu_bx clu_valid clu_first clu_bcr}]
set result_ports [ordered_ports {res_data res_valid}]
place_south_group [concat $cluster_ports $result_ports] [expr {$die_width / 2}]
foreach index {2 3} {
  set ports [ordered_ports [list s${index}_strip_data s${index}_strip_valid s${index}_strip_first]]
  place_south_group $ports [clear_of_tables $ports [strip_centre $index]]
}

# WEST EDGE
# Clocks, resets, ring and test pins on Metal3 and Metal5, south to north,
# within the top band next to the ring and BIST logic.
set west_ports [ordered_ports {clk rst_n ring_clk ring_rst_n ring_di ring_do test_mode scan_en scan_in scan_out}]
set y 30.24
set layer_index 0
foreach port $west_ports {
  set layer [lindex {Metal3 Metal5} [expr {$layer_index % 2}]]
  place_pin -pin_name $port -layer $layer -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
  set y [expr {$y + 2.52}]
  incr layer_index
}

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 912 "port [$bterm getName] has no place in the pin plan"
  }
}
