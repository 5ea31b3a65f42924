set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINED ENDPOINTS
if {![check_setup -verbose]} {
  lappend failures "check_setup found unconstrained or unclocked timing"
}

# MACROS
# Every SRAM is fixed, upright or mirrored in x only, on the manufacturing
# grid, inside the core and clear of every other SRAM.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  lappend failures "expected four SRAMs, found [llength $macros]"
}
for {set index 0} {$index < [llength $macros]} {incr index} {
  set inst [lindex $macros $index]
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "$name has orientation [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid at ($x, $y)"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  foreach other [lrange $macros [expr {$index + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# PINS INSIDE THE DIE
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
          [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "pin [$bterm getName] lies outside the die"
      }
    }
  }
}

# SUPPLY PINS
# Cells added since the floorplan are joined to the supplies first. Every
# supply pin must then be on a net of its own kind, and each supply net must
# reach the sector's pins. Before legalisation the grid check covers the
# fixed SRAMs only, since cells off their rows touch no rail.
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  lappend failures "[expr {$open_pins - 10}] more supply pins are open"
}
set grid_scope -floorplanning
utl::suppress_message DPL 6
utl::suppress_message DPL 33
if {![catch {check_placement}]} {
  set grid_scope {}
}
utl::unsuppress_message DPL 6
utl::unsuppress_message DPL 33
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    lappend failures "$net_name has no pins"
  }
  if {[catch {check_power_grid -net $net_name {*}$grid_scope} message]} {
    lappend failures "$net_name grid: $message"
  }
}

# CONSTRAINTS THAT MATCH NOTHING
# The flow SDC and every sign-off mode are read again, last because the
# modes' case analysis stays behind, and each object query that comes back
# empty is a failure. Constraints live outside the database, so the saved
# placement is not affected.
set constraints_dir [file dirname $::env(SECTOR_SDC)]
set sdc_files [list $::env(SECTOR_SDC)]
foreach mode {func shift bist} {
  lappend sdc_files [file join $constraints_dir sector_$mode.sdc]
}

foreach sdc_file $sdc_files {
  if {![file exists $sdc_file]} {
    lappend failures "$sdc_file is missing"
    continue
  }
  utl::redirectStringBegin
  set code [catch {read_sdc $sdc_file} message]
  set output [utl::redirectStringEnd]
  if {$code} {
    lappend failures "[file tail $sdc_file]: $message"
  }
  foreach line [split $output \n] {
    if {[string match {*not found*} $line]} {
      lappend failures "[file tail $sdc_file]: $line"
    }
  }
}

# VERDICT
foreach failure $failures {
  puts "CHECK FAILED: $failure"
}
if {[llength $failures]} {
  utl::error FLW 930 "[llength $failures] placement checks failed"
}
utl::info FLW 931 "placement checks passed"
