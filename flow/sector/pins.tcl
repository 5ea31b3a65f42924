# Every pin sits on the south edge, which stands on the top's band, in the
# order of the top's floorplan from west to east. Buses run LSB first.
set pin_groups {
  {strip_data strip_valid strip_first}
  {bc_phase bc_wr_en bc_wr_addr bc_rd_en bc_rd_first bc_rd_addr bc_cut_first bc_cut_lane bc_pos}
  {win_data}
  {cfg_en cfg_we cfg_sector cfg_addr cfg_wdata cfg_rdata}
  {bist_en bist_we bist_re bist_addr bist_data bist_clear}
  {clk rst_n test_mode scan_en scan_in scan_out sector_id}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# PORTS IN ORDER
set ordered {}
foreach group $pin_groups {
  set members {}
  foreach base $group {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list 0 $name]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> stem index] && $stem eq $base} {
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 911 "no port matches $base"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend members [lindex $bit 1]
    }
  }
  lappend ordered $members
}

set signal_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
set placed_count [llength [concat {*}$ordered]]
if {$placed_count != $signal_count} {
  utl::error FLW 912 "pin order lists $placed_count of $signal_count signal ports"
}

# SPACING
# Pins step by two 0.48 um tracks and alternate between Metal2 and Metal4,
# so pins on one layer stand 1.92 um apart. Groups are 9.6 um apart and the
# whole row is centred on the edge.
set step 0.96
set group_gap 9.6
set span [expr {($placed_count - 1) * $step + ([llength $ordered] - 1) * $group_gap}]
if {$span > $die_right - $die_left - 20.0} {
  utl::error FLW 914 "$placed_count pins need [format %.1f $span] um, more than the south edge holds"
}
set x [expr {0.48 * round(($die_left + $die_right - $span) / 2 / 0.48)}]
set layers {Metal2 Metal4}

# PLACEMENT
set index 0
foreach members $ordered {
  foreach name $members {
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] \
      -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + $step}]
    incr index
  }
  set x [expr {$x - $step + $group_gap}]
}
utl::info FLW 913 "placed $index pins on the south edge"
