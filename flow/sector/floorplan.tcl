# CORE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 3.78

proc row_edge_above {y} {
  upvar core_bottom core_bottom row_height row_height
  set rows [expr {int(ceil(($y - $core_bottom) / $row_height - 1e-6))}]
  return [expr {$core_bottom + $rows * $row_height}]
}

# SRAMS BY BAND
# The wrapper in g_band[b].g_sram[s] holds SRAM 2b + s: band 0 is plane X,
# band 1 plane Y, and side 0 the low strips.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]
if {[llength $srams] != 4} {
  utl::error FLW 901 "expected four SRAMs in the sector, found [llength $srams]"
}
lassign $srams sram0 sram1 sram2 sram3

set sram_master [[$block findInst $sram0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# COLUMNS
# The macros are centred, and the side margins carry the wiring between
# band S and bands X and Y past SRAM0. About 850 nets cross SRAM0's rows
# (320 window bits, 128 calibrated bits, broadcast and control).
# Vertical tracks that the global router can use across SRAM0:
#   TopMetal1 over the 685.5 um macro: 209 tracks at 3.28 um, less about
#   5 for each 85 um strap pair                               169
#   Metal2 in the margins: 0.48 um pitch at 35%               0.73 a um
#   Metal4 in the margins: 0.48 um pitch at 85%               1.77 a um
#   TopMetal1 in the margins, straps out                      0.24 a um
# At 2.74 tracks a um, the first floorplan's 2 x 82 um of margin gave 616
# tracks for 850 nets and overflowed. Margins of 160 um give 1,043, so the
# crossing takes about 81% and leaves the rest for band S's own wiring in
# the margins. The sector is 1006.08 um wide.
set sram_x [expr {0.48 * round(($core_left + $core_right - $sram_width) / 2 / 0.48)}]
lassign $::env(MACRO_PLACE_HALO) keepout_x keepout_y

# BAND S
# Bands and SRAMs follow the data flow from the south pins up. Band heights
# are whole rows, from the cell areas of the synthesized netlist with scan
# flops in, over the full core width of 996.48 um, so that each starts near
# the specification's 53%. Strip inputs, calibration, gain and threshold
# registers, write staging and broadcast inputs: 211,100 um2 in 102 rows is
# 54.9%. Band S gave four of its first 106 rows to band X (below).
set band_s_bottom $core_bottom
set band_s_top [expr {$band_s_bottom + 102 * $row_height}]

# SRAM0, MIRRORED SO ITS PINS FACE BAND X
set sram0_y [expr {$band_s_top + $row_height}]
set sram0_top [expr {$sram0_y + $sram_height}]

# BAND X
# Plane X read capture, crossing buffers and window cut, and the BIST
# collar. The collar sits here rather than in band S because it compares all
# 128 captured bits and drives the BIST ports of all four SRAMs. In band S
# those wires would cross SRAM0, where TopMetal1 and the side margins are
# the only vertical routing. 80,600 um2 in 47 rows is 45.5%.
# With 43 rows (49.8%) band X ended over 65% once decap, the tree, hold
# buffers and diodes were in, and global routing stayed 80 tracks short
# after 50 iterations, on Metal3 and Metal5 at the band's ends beside the
# SRAM column, where every wire between band X and the side margins turns.
# Four rows from band S, which ended under 63%, give those ends about 70
# more horizontal tracks and the band room for its repair cells. The SRAMs
# above band X keep their places.
set band_x_bottom [row_edge_above [expr {$sram0_top + $keepout_y}]]
set band_x_top [expr {$band_x_bottom + 47 * $row_height}]

# SRAM1 FACING DOWN, SRAM2 MIRRORED ABOVE IT
# Their blind edges meet across one row, which the row cut removes.
set sram1_y [expr {$band_x_top + $row_height}]
set sram1_top [expr {$sram1_y + $sram_height}]
set sram2_y [row_edge_above [expr {$sram1_top + $keepout_y}]]
set sram2_top [expr {$sram2_y + $sram_height}]

# BAND Y
# The same logic for plane Y: 76,800 um2 in 41 rows is 49.7%.
set band_y_bottom [row_edge_above [expr {$sram2_top + $keepout_y}]]
set band_y_top [expr {$band_y_bottom + 41 * $row_height}]

# SRAM3 FACING DOWN
set sram3_y [expr {$band_y_top + $row_height}]
set sram3_top [expr {$sram3_y + $sram_height}]

if {$sram3_top > $core_top} {
  utl::error FLW 902 "SRAM3 ends at $sram3_top um, above the core top at $core_top um"
}
if {$sram1_y - $sram0_top < 80.0 || $sram3_y - $sram2_top < 80.0} {
  utl::error FLW 903 "facing SRAM pin edges are closer than 80 um"
}

# MACRO PLACEMENT
place_macro -macro_name $sram0 -location [list $sram_x $sram0_y] -orientation MX -exact
place_macro -macro_name $sram1 -location [list $sram_x $sram1_y] -orientation R0 -exact
place_macro -macro_name $sram2 -location [list $sram_x $sram2_y] -orientation MX -exact
place_macro -macro_name $sram3 -location [list $sram_x $sram3_y] -orientation R0 -exact

# BAND FENCES
# Bands X and Y are fenced to their own modules, found by the instance name
# prefixes that hierarchical synthesis keeps (the netlist escapes brackets).
# Band S is not fenced. The placer keeps cells of no group out of every
# fence, and the port buffers that the flow adds have no group, so they must
# be free to sit beside the south pins. Band S logic is held there by its
# pins and its 53% density instead.
set bands [dict create \
  band_x [list $band_x_bottom $band_x_top {{g_band\[0\].} u_sector_bist/}] \
  band_y [list $band_y_bottom $band_y_top {{g_band\[1\].}}]]

dict for {band range} $bands {
  lassign $range bottom top prefixes
  set region [odb::dbRegion_create $block $band]
  odb::dbBox_create $region \
    [expr {round($core_left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $band]
  set members 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        $group addInst $inst
        incr members
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      }
    }
  }
  set band_area [expr {($core_right - $core_left) * ($top - $bottom)}]
  utl::info FLW 904 [format "%s: y %.2f to %.2f um, %d cells, %.0f um2, %.1f%% used" \
    $band $bottom $top $members $area [expr {100.0 * $area / $band_area}]]
}

set band_s_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$inst getGroup] eq "NULL"} {
    set band_s_area [expr {$band_s_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set band_area [expr {($core_right - $core_left) * ($band_s_top - $band_s_bottom)}]
utl::info FLW 905 [format "band_s: y %.2f to %.2f um, %.0f um2 unfenced, %.1f%% used" \
  $band_s_bottom $band_s_top $band_s_area [expr {100.0 * $band_s_area / $band_area}]]
