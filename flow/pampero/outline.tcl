# DIE FROM THE SECTOR ABSTRACT
# Four sectors stand west to east on the top band with plain channels between
# them. The die adds 20 um side margins and a 30 um north margin for the
# TopMetal2 straps over the sectors' north supply pins.
set sector [[ord::get_db] findMaster sector]
if { $sector eq "NULL" } {
  utl::error FLW 900 "the sector abstract is not loaded"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sector_width [expr {double([$sector getWidth]) / $dbu}]
set sector_height [expr {double([$sector getHeight]) / $dbu}]

set side_margin 20.0
set north_margin 30.0
set sector_pitch [expr {round(($sector_width + $::env(SECTOR_CHANNEL)) / 0.48) * 0.48}]
set sector_y [expr {round($::env(TOP_BAND_HEIGHT) / 0.42) * 0.42}]
set die_width [expr {ceil((3 * $sector_pitch + $sector_width + 2 * $side_margin) / 0.48 - 1e-6) * 0.48}]
set die_height [expr {$sector_y + $sector_height + $north_margin}]

# Rows start 5 sites in from the west edge and one row up from the south edge.
set core_right [expr {2.4 + floor(($die_width - 4.8) / 0.48 + 1e-6) * 0.48}]
set core_top [expr {3.78 + floor(($die_height - 7.56) / 3.78 + 1e-6) * 3.78}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "2.40 3.78 %.2f %.2f" $core_right $core_top]
utl::info FLW 905 [format "sector %.2f x %.2f um, pitch %.2f um, die %.2f x %.2f um (%.2f:1)" \
  $sector_width $sector_height $sector_pitch $die_width $die_height [expr {$die_width / $die_height}]]
