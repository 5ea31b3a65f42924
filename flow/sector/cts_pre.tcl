# FENCES OFF
# The bands have placed their logic. The tree's buffers and the later
# repairs join no band, and with the fences kept the legaliser would push
# them into the side margins.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# BAND CLOCK ROOTS
# Branches of a tree built over the whole sector crossed SRAM0 and the
# SRAM1/SRAM2 pair, and the router took them round the macros' margins
# (1,560 to 1,850 um of wire for about 300 um of distance, up to 0.56 ns of
# slew). Each band therefore gets a tree of its own under a root buffer in
# the east margin, where the trunk from the clock port runs past the SRAMs.
# A sink belongs to the band whose rows it is on; the boundaries lie across
# SRAM0 and in the gap between SRAM1 and SRAM2, whose pins face bands S, X,
# Y and Y.
set core [$block getCoreArea]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box yMin] [$box yMax] [$box xMax]]
  }
}
set sram_boxes [lsort -integer -index 0 $sram_boxes]
if {[llength $sram_boxes] != 4} {
  utl::error FLW 800 "expected four SRAMs for the band clock roots, found [llength $sram_boxes]"
}
set band_limits [list \
  [expr {([lindex $sram_boxes 0 0] + [lindex $sram_boxes 0 1]) / 2}] \
  [expr {([lindex $sram_boxes 1 1] + [lindex $sram_boxes 2 0]) / 2}]]
set band_centres [list \
  [expr {([$core yMin] + [lindex $sram_boxes 0 0]) / 2}] \
  [expr {([lindex $sram_boxes 0 1] + [lindex $sram_boxes 1 0]) / 2}] \
  [expr {([lindex $sram_boxes 2 1] + [lindex $sram_boxes 3 0]) / 2}]]
set margin_x [expr {([lindex $sram_boxes 0 2] + [$core xMax]) / 2}]

proc band_of_y { y } {
  upvar band_limits band_limits
  return [expr {$y < [lindex $band_limits 0] ? 0 : ($y < [lindex $band_limits 1] ? 1 : 2)}]
}

proc iterm_y { iterm } {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The roots are held where they are put, since the tree builder otherwise
# moves a root's driver to the middle of its sinks, across the SRAMs.
set clock_net [[$block findBTerm clk] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set site_width 480
set row_height 3780
set band_nets {}
foreach band {s x y} centre $band_centres {
  # The root cell and its output net take different names: a netlist
  # with a cell and a wire of one name is refused by Yosys (the fourth clean
  # run's sign-off stopped on clock_band_s) and left sign-off's parasitics
  # reader without these three nets.
  set root [odb::dbInst_create $block $buffer_master clock_root_$band]
  set x [expr {[$core xMin] + $site_width * int(($margin_x - [$core xMin]) / $site_width)}]
  set y [expr {[$core yMin] + $row_height * int(($centre - [$core yMin]) / $row_height)}]
  $root setLocation $x $y
  $root setPlacementStatus FIRM
  set net [odb::dbNet_create $block clock_band_$band]
  $net setSigType CLOCK
  [$root findITerm A] connect $clock_net
  [$root findITerm X] connect $net
  lappend band_nets $net
}

# CLOCK GATES BY BAND
# A gate whose registers lie in more than one band is cloned, one gate for
# each band, and each gate stands among its own registers. Placement had put
# some gates a band away from their registers (u_strip_cal's saturation gate
# in band X for registers in band S), which took the gated net across an
# SRAM.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gate_band [dict create]
set clones 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend sinks [band_of_y [iterm_y $iterm]] $iterm
    }
  }
  set order [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[lmap {band members} $sinks {list $band [llength $members]}]]]
  foreach {band count} $order {
    set members [dict get $sinks $band]
    if {$band == [lindex $order 0]} {
      set target $gate
    } else {
      set target [odb::dbInst_create $block $gate_master "[$gate getName]_band_$band"]
      set target_net [odb::dbNet_create $block "[$gated getName]_band_$band"]
      $target_net setSigType CLOCK
      foreach pin {GATE SCE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$target findITerm CLK] connect $clock_net
      [$target findITerm GCLK] connect $target_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $target_net
      }
      incr clones
    }
    set x 0
    set y 0
    foreach iterm $members {
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $target setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $target setPlacementStatus PLACED
    dict set gate_band [$target getName] $band
  }
}
utl::info FLW 803 "$clones clock gates cloned for registers in another band"

set moved {0 0 0}
foreach iterm [$clock_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[$iterm isOutputSignal] || [string match clock_root_* $name]} {
    continue
  }
  if {[dict exists $gate_band $name]} {
    set band [dict get $gate_band $name]
  } else {
    set band [band_of_y [iterm_y $iterm]]
  }
  $iterm disconnect
  $iterm connect [lindex $band_nets $band]
  lset moved $band [expr {[lindex $moved $band] + 1}]
}
utl::info FLW 801 "band clock roots: [lindex $moved 0] sinks in S, [lindex $moved 1] in X, [lindex $moved 2] in Y"

# TREE ROOTS
# With the roots listed, the builder buffers neither the trunk nor the
# gated nets unless they are listed too: the gated nets follow the bands.
set roots [list clock_band_s clock_band_x clock_band_y]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend roots [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $roots " "]}"
utl::info FLW 802 "tree roots: [llength $roots] nets"
