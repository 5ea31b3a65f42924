# BAND ADOPTION
# Buffers added by repair join no group, and the detailed placer keeps such
# cells out of every fence. A buffer on an SRAM pin or inside a band would
# then be pushed to the side margins, further than the legaliser reaches.
# Each one joins the band it sits in, or, over an SRAM column, the band
# whose rows are nearest.
set block [ord::get_db_block]

set column_left {}
set column_right {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend column_left [$box xMin]
    lappend column_right [$box xMax]
  }
}
set column_left [tcl::mathfunc::min {*}$column_left]
set column_right [tcl::mathfunc::max {*}$column_right]
set column_centre [expr {($column_left + $column_right) / 2}]

# ROW SPANS ACROSS THE SRAM COLUMN
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $column_centre && [$box xMax] >= $column_centre} {
    lappend spans [list [$box yMin] [$box yMax]]
  }
}
set merged {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span bottom top
  if {[llength $merged] && [lindex $merged end 1] >= $bottom} {
    lset merged end 1 [expr {max([lindex $merged end 1], $top)}]
  } else {
    lappend merged [list $bottom $top]
  }
}

proc band_at {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [$block findGroup [$region getName]]
      }
    }
  }
  return NULL
}

# ADOPTION
set adopted 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x > $column_left && $x < $column_right} {
    set nearest {}
    set distance {}
    foreach span $merged {
      lassign $span bottom top
      set gap [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
      if {$distance eq {} || $gap < $distance} {
        set distance $gap
        set nearest [expr {min(max($y, $bottom), $top - 1)}]
      }
    }
    set y $nearest
  }
  set group [band_at $block $x $y]
  if {$group ne "NULL"} {
    $group addInst $inst
    incr adopted
  }
}
utl::info FLW 941 "$adopted unfenced cells joined a band"
