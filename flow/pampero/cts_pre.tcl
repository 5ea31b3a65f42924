set block [ord::get_db_block]

# MACRO CLOCK PINS OFF THE CORE TREE
# The tree builder would put the sectors and the tables on a macro tree of
# their own. The sectors get a trunk of their own after the tree, and each
# table is hung beside its capture flops, so their clock pins are held here.
set ::held_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni {sector RM_IHPSG13_1P_512x16_c2_bm_bist} } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getName] ne "clk" } {
      continue
    }
    lappend ::held_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "[llength $::held_clock_pins] macro clock pins held off the tree"
