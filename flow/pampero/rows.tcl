set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BAND ROWS ONLY
# Cells belong in the top band, so every row that reaches the sectors' south
# edge is removed, which also keeps cells out of the channels and margins.
set band_top ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sector" } {
    set y [[$inst getBBox] yMin]
    if { $band_top eq "" || $y < $band_top } {
      set band_top $y
    }
  }
}
foreach row [$block getRows] {
  if { [[$row getBBox] yMax] > $band_top } {
    odb::dbRow_destroy $row
  }
}

cut_rows

# KEEP-OUTS
# Hard blockages keep cells 10 um clear of every macro, which leaves a routing
# lane under the sectors' pin edge and around the tables' pins.
set halo 10.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
    [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
}
