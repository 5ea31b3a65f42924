set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc snap { value step } {
  return [expr {round($value / $step) * $step}]
}

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size { inst_name } {
  set master [[[ord::get_db_block] findInst $inst_name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# SECTORS
# Four copies stand on the top band, west to east, with plain channels between.
set sectors [instances_of sector]
if { [llength $sectors] != 4 } {
  utl::error FLW 901 "expected four sector instances, found [llength $sectors]: $sectors"
}
lassign [master_size [lindex $sectors 0]] sector_width sector_height

set band_height 270.0
set channel 20.0
set sector_pitch [snap [expr {$sector_width + $channel}] 0.48]
set side_margin [expr {($die_width - 3 * $sector_pitch - $sector_width) / 2}]
set north_margin [expr {$die_height - $band_height - $sector_height}]
if { $side_margin < 14.0 || $north_margin < 10.0 } {
  utl::error FLW 902 "sector of $sector_width x $sector_height um does not fit the die: side margin $side_margin, north margin $north_margin"
}

# Origins go on the Metal2 and Metal3 track grid so that the sector's pins stay
# on track, and the pitch is exact so that the power grid can follow it.
set sector_y [snap $band_height 0.42]
set west_x [snap $side_margin 0.48]
foreach name $sectors {
  regexp {u_sector([0-3])} $name -> index
  place_inst -name $name -origin [list [expr {$west_x + $index * $sector_pitch}] $sector_y] \
    -orientation R0 -status FIRM
}

# TABLES
# Table 0 west and table 1 east of the centre logic, pins down, 60 um above the
# south edge so that the result registers and pins fit under them.
set tables [instances_of RM_IHPSG13_1P_512x16_c2_bm_bist]
if { [llength $tables] != 2 } {
  utl::error FLW 903 "expected two table macros, found [llength $tables]: $tables"
}
lassign [master_size [lindex $tables 0]] table_width table_height
set centre_gap 240.0
set table_y [snap 60.0 3.78]
set centre_x [expr {$die_width / 2}]
place_inst -name [lindex $tables 0] -orientation R0 -status FIRM \
  -origin [list [snap [expr {$centre_x - $centre_gap / 2 - $table_width}] 0.48] $table_y]
place_inst -name [lindex $tables 1] -orientation R0 -status FIRM \
  -origin [list [snap [expr {$centre_x + $centre_gap / 2}] 0.48] $table_y]
if { $table_y + $table_height > $sector_y - 10.0 } {
  utl::error FLW 904 "tables reach [expr {$table_y + $table_height}] um, too close to the sectors at $sector_y um"
}
