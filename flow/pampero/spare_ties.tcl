# ONE TIE CELL PER SPARE CELL
# A tie net shared by a whole spare group ends on a dozen pins within a few
# microns, and the router closed loops on it that extraction could not
# follow: one such net read as partly without parasitics at every corner.
# Each spare cell after the first of its group therefore gets a tie cell and
# a net of its own, placed on the cell for the legaliser to move beside it.
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set new_ties {}
foreach net [$block getNets] {
  if { ![string match spare_*_low [$net getName]] } {
    continue
  }
  set loads [dict create]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      dict lappend loads [$iterm getInst] $iterm
    }
  }
  foreach inst [lrange [dict keys $loads] 1 end] {
    set name [$inst getName]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    lassign [$inst getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L_LO] connect $low
    set touched [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach iterm [dict get $loads $inst] {
      $iterm disconnect
      $iterm connect $low
    }
    $inst setDoNotTouch $touched
    lappend new_ties $tie
  }
}

global_connect
foreach tie $new_ties {
  $tie setDoNotTouch 1
}
utl::info FLW 948 "[llength $new_ties] tie cells added, one a spare cell"
