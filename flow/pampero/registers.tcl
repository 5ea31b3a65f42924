set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]

proc placed_box { master_name } {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    }
  }
  return [lsort -integer -index 0 $boxes]
}

# WINDOW MERGE REGISTERS
# The three merge stages carry most of the top's wiring, and global placement
# spreads them over the whole band, so their registers are placed here. Each
# stage is packed column by column in bit order, which keeps every bit close
# to the sector pins that feed it. The macro placer refuses fixed cells, so
# this runs after it. Columns are twice as wide as the flop, so that the
# resizer can take the drive-2 flop (13.44 um) without an overlap and each
# tile keeps room for its decap, spare cells and antenna diodes. At 1.5 flops
# the tiles under the sectors ended at 6% decap and 1.75% spares.
proc place_stage { stage x_low x_high y_top } {
  upvar block block dbu dbu site_width site_width row_height row_height core_bottom core_bottom
  set flops {}
  foreach inst [$block getInsts] {
    if { [regexp "^${stage}\\.merged\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> index]
         && [[$inst getMaster] isSequential] } {
      lappend flops [list $index $inst]
    }
  }
  if { $flops eq "" } {
    utl::error FLW 906 "no registers found for $stage"
  }
  set flops [lsort -integer -index 0 $flops]
  set flop_width [expr {double([[[lindex $flops 0 1] getMaster] getWidth]) / $dbu}]
  set width [expr {round((2.0 * $flop_width + $site_width) / $site_width) * $site_width}]
  set columns [expr {int(($x_high - $x_low) / $width)}]
  set rows [expr {int(ceil(double([llength $flops]) / $columns))}]
  set top_row [expr {int(floor(($y_top - $core_bottom) / $row_height))}]
  set k 0
  foreach flop $flops {
    set row [expr {$top_row - 1 - $k % $rows}]
    set x [expr {round(($x_low + ($k / $rows) * $width) / $site_width) * $site_width}]
    set y [expr {$core_bottom + $row * $row_height}]
    place_inst -name [[lindex $flop 1] getName] -location [list $x $y] \
      -orientation [expr {$row % 2 ? "MX" : "R0"}] -status FIRM
    incr k
  }
  utl::info FLW 907 "$stage: [llength $flops] registers in $rows rows from x = [format %.1f $x_low] um"
}

set sectors [placed_box sector]
set tables [placed_box RM_IHPSG13_1P_512x16_c2_bm_bist]
lassign [lindex $sectors 0] west_x sector_y - - first_sector
set sector_pitch [expr {double([lindex $sectors 1 0] - $west_x) / $dbu}]
set west_x [expr {double($west_x) / $dbu}]
set sector_y [expr {double($sector_y) / $dbu}]

# The west and east stages sit under the midpoint of their two sectors'
# window pins, just below the keep-out under the sectors.
set window_low ""
set window_high ""
foreach mterm [[$first_sector getMaster] getMTerms] {
  if { [string match win_data* [$mterm getName]] } {
    set x [expr {double([[$mterm getBBox] xMin]) / $dbu}]
    if { $window_low eq "" || $x < $window_low } {
      set window_low $x
    }
    if { $window_high eq "" || $x > $window_high } {
      set window_high $x
    }
  }
}
set stage_top [expr {$sector_y - 12.0}]
set west_x0 [expr {$west_x + $sector_pitch / 2 + $window_low}]
place_stage u_merge_west $west_x0 [expr {$west_x0 + $window_high - $window_low}] $stage_top
set east_x0 [expr {$west_x0 + 2 * $sector_pitch}]
place_stage u_merge_east $east_x0 [expr {$east_x0 + $window_high - $window_low}] $stage_top

# The centre stage fills the gap between the tables, 12 um clear of their
# keep-outs and under their top edge.
set gap_low [expr {double([lindex $tables 0 2]) / $dbu + 12.0}]
set gap_high [expr {double([lindex $tables 1 0]) / $dbu - 12.0}]
place_stage u_merge_centre $gap_low $gap_high [expr {double([lindex $tables 0 3]) / $dbu}]

# CROSSING CONTROL AND BROADCAST
# The crossing control and the broadcast registers are placed over the
# cluster pins, in every other column, so that the address logic can sit
# between them. The cluster pin registers, clu_bx's among them, are left to
# the placer, which keeps them at their pins.
set control_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] isSequential] && ![string match u_xing.bx_pin* $name] &&
       ([string match u_xing.* $name] || [string match u_cluster.bc_* $name]) } {
    lappend control_flops [list $name $inst]
  }
}
if { $control_flops eq "" } {
  utl::error FLW 909 "no crossing control or broadcast registers found"
}
set control_flops [lsort -dictionary -index 0 $control_flops]

set cluster_low ""
set cluster_high ""
foreach bterm [$block getBTerms] {
  if { [string match clu_* [$bterm getName]] } {
    set x [expr {double([[[lindex [$bterm getBPins] 0] getBBox] xMin]) / $dbu}]
    if { $cluster_low eq "" || $x < $cluster_low } {
      set cluster_low $x
    }
    if { $cluster_high eq "" || $x > $cluster_high } {
      set cluster_high $x
    }
  }
}
set cluster_centre [expr {($cluster_low + $cluster_high) / 2}]

set flop_width [expr {double([[[lindex $control_flops 0 1] getMaster] getWidth]) / $dbu + $site_width}]
set columns [expr {min(8, int(($gap_high - $gap_low + $flop_width) / (2 * $flop_width)))}]
set span [expr {(2 * $columns - 1) * $flop_width}]
set x_low [expr {max($gap_low, min($gap_high - $span, $cluster_centre - $span / 2))}]

# The read address's registers (u_xing.bc_rd_addr) stand in a block three
# columns wide, 1.5 flops apart, over the clu_bx pins, and the rest of the
# grid starts above that block. Spread over the grid, their nine bits took
# 0.86 ns of wire and select after the read-address logic, when that logic
# still started at the clu_bx pins.
set read_flops {}
set other_flops {}
foreach flop $control_flops {
  if { [string match {u_xing.bc_rd_addr*} [lindex $flop 0]] } {
    lappend read_flops $flop
  } else {
    lappend other_flops $flop
  }
}
set bx_low ""
set bx_high ""
foreach bterm [$block getBTerms] {
  if { [string match clu_bx* [$bterm getName]] } {
    set x [expr {double([[[lindex [$bterm getBPins] 0] getBBox] xMin]) / $dbu}]
    if { $bx_low eq "" || $x < $bx_low } {
      set bx_low $x
    }
    if { $bx_high eq "" || $x > $bx_high } {
      set bx_high $x
    }
  }
}
if { $read_flops eq "" || $bx_low eq "" } {
  utl::error FLW 916 "no read-address registers or clu_bx pins found"
}
set read_columns 3
set read_pitch [expr {round(1.5 * $flop_width / $site_width) * $site_width}]
set read_x0 [expr {($bx_low + $bx_high) / 2 - ($read_columns - 1) * $read_pitch / 2}]
set k 0
foreach flop $read_flops {
  set row [expr {2 + $k / $read_columns}]
  set x [expr {round(($read_x0 + ($k % $read_columns) * $read_pitch) / $site_width) * $site_width}]
  set y [expr {$core_bottom + $row * $row_height}]
  place_inst -name [lindex $flop 0] -location [list $x $y] \
    -orientation [expr {$row % 2 ? "MX" : "R0"}] -status FIRM
  incr k
}
set first_row [expr {2 + ($k + $read_columns - 1) / $read_columns}]
utl::info FLW 917 [format "read address: %d registers in %d rows from x = %.1f um" $k [expr {$first_row - 2}] $read_x0]
set control_flops $other_flops

set k 0
foreach flop $control_flops {
  set row [expr {$first_row + $k / $columns}]    ;# two rows kept for the port buffers
  set x [expr {round(($x_low + 2 * ($k % $columns) * $flop_width) / $site_width) * $site_width}]
  set y [expr {$core_bottom + $row * $row_height}]
  place_inst -name [lindex $flop 0] -location [list $x $y] \
    -orientation [expr {$row % 2 ? "MX" : "R0"}] -status FIRM
  incr k
}
utl::info FLW 910 "crossing control and broadcast: $k registers in [expr {($k + $columns - 1) / $columns}] rows over the cluster pins"
