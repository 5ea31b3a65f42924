set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set report [open $::env(REPORTS_DIR)/3_pampero_checks.rpt w]

# CONSTRAINTS
# The committed SDC is read again so that every name that matches nothing shows
# up here, since the flow's own SDC copy has already dropped such names.
with_output_to_variable sdc_log {
  read_sdc $::env(TOP_SDC_FILE)
}
set unmatched [regexp -all -line {^\[?WARNING STA-\d+\].*(not found|matched no|no .* objects)} $sdc_log]
puts $report "constraints matching nothing: $unmatched"
if { $unmatched > 0 } {
  puts $report $sdc_log
  lappend failures "$unmatched constraints match nothing"
}

with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set setup_lines [regexp -all -line {^\S} $setup_log]
puts $report "check_setup lines: $setup_lines"
if { $setup_lines > 0 } {
  puts $report $setup_log
  lappend failures "check_setup reports [string trim [lindex [split $setup_log \n] 0]]"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
set die [$block getDieArea]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  puts $report [format "macro %-40s %-6s %-5s (%.2f %.2f)" $name $status $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  if { $status ni {FIRM LOCKED COVER} } {
    lappend failures "$name is $status"
  }
  if { $orient ne "R0" } {
    lappend failures "$name is $orient, not R0"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend failures "$name lies outside the die"
  }
  # IHP manufacturing grid of 5 nm
  if { [$box xMin] % 5 != 0 || [$box yMin] % 5 != 0 } {
    lappend failures "$name is off the manufacturing grid"
  }
}
foreach a $macros {
  foreach b $macros {
    if { [$a getName] >= [$b getName] } {
      continue
    }
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if { [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
         [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax] } {
      lappend failures "[$a getName] overlaps [$b getName]"
    }
  }
}

# check_placement raises an error when it finds a violation
if { [catch { check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_pampero_placement.rpt } message] } {
  puts $report "check_placement: $message"
  lappend failures "check_placement: $message"
} else {
  puts $report "check_placement: clean"
}

# SUPPLIES
# Repair buffers arrive after the grid, so supplies are connected again first.
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr floating
      if { $floating <= 20 } {
        puts $report "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts $report "unconnected supply pins: $floating"
if { $floating > 0 } {
  lappend failures "$floating supply pins unconnected"
}
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name -error_file $::env(REPORTS_DIR)/3_grid_$net_name.rpt } message] } {
    lappend failures "$net_name grid: $message"
  }
}

puts $report "failures: [llength $failures]"
foreach failure $failures {
  puts $report "  $failure"
}
close $report

if { [llength $failures] > 0 } {
  orfs_write_db $::env(RESULTS_DIR)/3_5_place_dp-failed.odb
  utl::error FLW 920 "post-place checks failed: [join $failures {; }]"
}
utl::info FLW 921 "post-place checks passed"
