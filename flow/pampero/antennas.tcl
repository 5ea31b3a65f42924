set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc add_diode { net x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] sector_diode_[incr ::diode_count]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# DIODES AT THE SECTOR EDGE
# The sector's abstract gives its pins no antenna values, so the checker
# can't see a long top wire that ends on a sector input, or a gate whose
# input wire starts at a sector output. A diode is placed beside the sector
# pin of every input net and beside every gate that a sector drives, and
# the legaliser moves each to the nearest free site.
set ::diode_count 0
set keep_out [expr {round(12.0 * $dbu)}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sector" } {
    continue
  }
  set origin [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set pin_box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
      add_diode $net [expr {[$origin xMin] + [$pin_box xMin]}] [expr {[$origin yMin] - $keep_out}]
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if { [$load isInputSignal] && [[$load_inst getMaster] getType] ne "BLOCK" } {
        lassign [$load_inst getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
global_connect
detailed_placement
utl::info FLW 945 "$::diode_count diodes at the sector edges, placement violations: [check_placement -verbose]"

source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] global_route.tcl]
