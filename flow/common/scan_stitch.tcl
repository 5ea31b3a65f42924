set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The first stage of a synchroniser must never end a chain, because its
# output would then reach a port and the crossing check fails.
set ::first_stage_pattern {(^|[./])meta([^A-Za-z0-9_]|$)}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc scan_is_buffer {inst} {
  return [string match {*_buf_*} [[$inst getMaster] getName]]
}

proc scan_port_buffer {name input output location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
}

proc scan_is_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  set driver [scan_driver [$pin getNet]]
  if {$driver ne "NULL" && [string match {*tie*} [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  return 1
}

# A flop whose data input a macro output drives, through buffers and
# inverters only, takes the macro's word every cycle: after reset it holds
# whatever the macro reads, which is unknown until the macro is written
# (the top's table collar registers ended chain 28 so, and its scan_out
# stayed unknown in the four-state reset simulation of the fifth clean run).
proc scan_reads_macro {inst} {
  set pin [$inst findITerm D]
  if {$pin eq "NULL"} {
    return 0
  }
  set net [$pin getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set driver_inst [$driver getInst]
    if {[[$driver_inst getMaster] isBlock]} {
      return 1
    }
    set master [[$driver_inst getMaster] getName]
    if {![string match {*_buf_*} $master] && ![string match {*_inv_*} $master]} {
      return 0
    }
    set input [$driver_inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# A chain may end only on a flop that reset clears, that is no synchroniser
# first stage and that does not take a macro's word every cycle.
proc scan_may_end {inst} {
  return [expr {![regexp $::first_stage_pattern [$inst getName]] && [scan_is_reset $inst] && ![scan_reads_macro $inst]}]
}

proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set iterm $clock_pin
      continue
    }
    set iterm {}
    foreach candidate [$inst getITerms] {
      if {[$candidate getIoType] eq "INPUT" && [$candidate getSigType] eq "SIGNAL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq {}} {
      return {}
    }
  }
  return {}
}

# SCAN FLOPS BY CLOCK
# The level names the scan port bits of each clock's chains before this
# script is sourced, in ::scan_chain_bits (for example {clk {0 1 2}}).
set by_clock [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  incr flop_count
  set root [scan_clock_root [$inst findITerm CLK]]
  if {![dict exists $::scan_chain_bits $root]} {
    utl::error FLW 950 "scan flop [$inst getName] is clocked from '$root', which has no chains"
  }
  dict lappend by_clock $root $inst
}

# SCAN ENABLE
# Taken after the port buffer when there is one.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1 && [scan_is_buffer [[lindex $enable_loads 0] getInst]]} {
  set enable_net [[[[lindex $enable_loads 0] getInst] findITerm X] getNet]
}

# ORDER BY LOCATION
# Flops are taken in stripes 37.8 um high (ten rows), west to east and east
# to west in turn, from the south edge up. Each chain is then a run of
# whole stripes, so its links stay short.
set stripe [expr {round(37.8 * $dbu)}]
set chain_lengths {}
dict for {clock flops} $by_clock {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $stripe}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lsort -integer -index 1 $keyed]
  set ordered [lmap item [lsort -integer -index 0 $ordered] {lindex $item 2}]

  set bits [dict get $::scan_chain_bits $clock]
  set chains [llength $bits]
  set length [expr {int(ceil([llength $ordered] / double($chains)))}]
  if {$length > 500} {
    utl::error FLW 951 "$clock has [llength $ordered] scan flops, more than $chains chains of 500"
  }

  # A chain must end on a flop that reset clears (below). Where a chain's
  # stripes hold none, such as the top's last chain in a band corner of
  # spares and table capture flops, its last flop is swapped with the
  # nearest one of another chain that has more than one.
  set eligible {}
  foreach inst $ordered {
    lappend eligible [scan_may_end $inst]
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $length}]
    set last [expr {min([llength $ordered], ($chain + 1) * $length) - 1}]
    if {$first > $last || [lsearch -exact [lrange $eligible $first $last] 1] >= 0} {
      continue
    }
    set donor -1
    for {set distance 1} {$distance < [llength $ordered] && $donor < 0} {incr distance} {
      foreach index [list [expr {$first - $distance}] [expr {$last + $distance}]] {
        if {$index < 0 || $index >= [llength $ordered] || ![lindex $eligible $index]} {
          continue
        }
        set donor_chain [expr {$index / $length}]
        set donor_first [expr {$donor_chain * $length}]
        set donor_last [expr {min([llength $ordered], ($donor_chain + 1) * $length) - 1}]
        if {[llength [lsearch -all -exact [lrange $eligible $donor_first $donor_last] 1]] > 1} {
          set donor $index
          break
        }
      }
    }
    if {$donor < 0} {
      continue
    }
    foreach list_name {ordered eligible} {
      set swap [lindex [set $list_name] $donor]
      lset $list_name $donor [lindex [set $list_name] $last]
      lset $list_name $last $swap
    }
    utl::info FLW 957 "chain $chain of $clock takes [[lindex $ordered $last] getName] from a neighbour to end on"
  }

  # STITCHING
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [lindex $bits $chain]
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {![llength $members]} {
      utl::error FLW 952 "chain scan_in\[$bit\] of $clock has no flops"
    }

    # The chain ends on a flop that may end it (scan_may_end above), so
    # that scan_out is known after reset.
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      set candidate [lindex $members $index]
      if {[scan_may_end $candidate]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 953 "chain scan_in\[$bit\] has no flop that may end it (reset clears, no synchroniser first stage, no macro word)"
    }
    if {$index != $last} {
      set swap [lindex $members $index]
      lset members $index [lindex $members $last]
      lset members $last $swap
    }

    # The port drives its own buffer, as sign-off wants at every port.
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $port_net
    }
    set link [odb::dbNet_create $block "scan_in_buffered\[$bit\]"]
    scan_port_buffer "scan_in_buffer_$bit" $port_net $link [[lindex $members 0] getLocation]
    foreach inst $members {
      foreach {pin net} [list SCD $link SCE $enable_net] {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
      set link [[$inst findITerm Q] getNet]
    }

    # SCAN OUTPUT
    # The RTL ties each scan_out low. The tie cell behind the port buffer
    # is removed and its loads go to the last flop's output. Where the flow
    # left the port unbuffered, a buffer is added.
    set port_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set net $port_net
    set driver [scan_driver $net]
    while {$driver ne "NULL" && [scan_is_buffer [$driver getInst]] && [[$driver getInst] findITerm A] ne "NULL"} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [scan_driver $net]
    }
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      if {![string match {*tie*} [[$tie getMaster] getName]]} {
        utl::error FLW 954 "scan_out\[$bit\] is driven by [$tie getName], not by a tie cell"
      }
      odb::dbInst_destroy $tie
    }
    if {$net eq $port_net} {
      scan_port_buffer "scan_out_buffer_$bit" $link $port_net [[lindex $members end] getLocation]
    } else {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $link
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $link
      }
      odb::dbNet_destroy $net
    }

    lappend chain_lengths [llength $members]
    utl::info FLW 955 "chain $bit on $clock: [llength $members] flops, scan_in\[$bit\] to scan_out\[$bit\]"
  }
}
global_connect
utl::info FLW 956 "$flop_count scan flops in [llength $chain_lengths] chains, longest [tcl::mathfunc::max {*}$chain_lengths]"
