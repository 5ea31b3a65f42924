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

set band_height $::env(TOP_BAND_HEIGHT)
set channel $::env(SECTOR_CHANNEL)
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
# Table 0 stands west and table 1 east of the centre logic, pins down, under
# the pin rows of sectors 1 and 2. With the 1006.08 um sector, 246 window pins
# of sector 1 stand over table 0 and 237 pins of sector 2 (windows and part of
# the broadcast) over table 1. Only Metal5 and TopMetal1 cross a table, so
# those wires turn in the corridor between the table and the sector. At 37.8
# um above the south edge, a table (191.34 um) ends at 229.14 um, which leaves
# a 321 um corridor under a 550 um band. That is 764 tracks of 0.42 um on each
# of Metal3 and Metal5, or 1,146 after the global-route reserves of 35% and
# 15%, for those wires, the 320 merge outputs that pass each table and the
# register bus to the sectors. A 450 um band left 121 tiles over table 0 one
# track short once the clock tree, decap and diodes were in. The 37.8 um below a table hold the result registers and
# 90 tracks a layer.
# The centre logic needs about 700 um of the band at the placement density, so
# the tables stand 700 um apart and little of it is left on the far side of a
# table. The centre merge stage and, under it, the crossing control are placed
# between them (registers.tcl).
set tables [instances_of RM_IHPSG13_1P_512x16_c2_bm_bist]
if { [llength $tables] != 2 } {
  utl::error FLW 903 "expected two table macros, found [llength $tables]: $tables"
}
lassign [master_size [lindex $tables 0]] table_width table_height
set centre_gap 700.0
set table_y 37.8
set centre_x [expr {$die_width / 2}]
place_inst -name [lindex $tables 0] -orientation R0 -status FIRM \
  -origin [list [snap [expr {$centre_x - $centre_gap / 2 - $table_width}] 0.48] $table_y]
place_inst -name [lindex $tables 1] -orientation R0 -status FIRM \
  -origin [list [snap [expr {$centre_x + $centre_gap / 2}] 0.48] $table_y]
set corridor [expr {$sector_y - $table_y - $table_height}]
if { $corridor < 80.0 } {
  utl::error FLW 904 "the corridor above the tables is [format %.2f $corridor] um, less than 80 um"
}
utl::info FLW 908 [format "band %.2f um, tables at %.2f um, corridor %.2f um" $sector_y $table_y $corridor]
