# PROCEDURES OF THE POST-ROUTE ECO ROUNDS
# Both levels' rounds (flow/sector/eco_timing.tcl, flow/pampero/eco.tcl)
# work from the routed database's own extraction, read with read_spef, on
# which repair_design does not act (EST-0027): slew and capacitance are
# therefore mended here, by drive, from the violations that the extraction
# shows.

# Pins over a slew or capacitance limit at any loaded corner, as ITerms.
# Ports are left out.
proc electrical_violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators -digits 3
  }
  set names {}
  foreach line [split $report "\n"] {
    if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name slack] } {
      lappend names $name
    }
  }

  # Sorted by pin name, never by object handle: a handle holds a heap
  # address, which moves from run to run, so its order made two builds of
  # one commit insert and name their buffers differently.
  set iterms {}
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name]
    if { $pin ne "" } {
      lappend iterms [sta::sta_to_db_pin $pin]
    }
  }
  return $iterms
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Clock nets, nets held by dont_touch, and nets that reach a register's CLK
# or a clock gate's GCLK are left alone.
proc clock_like { net } {
  if { [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [lsearch -exact {CLK GCLK} [[$iterm getMTerm] getName]] >= 0 } {
      return 1
    }
  }
  return 0
}

proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc iterm_xy { iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# A macro input pin over its limit gets a buffer of its own beside it, which
# takes the long wire off the pin. Returns the number of buffers.
proc buffer_macro_pins { master prefix } {
  set count 0
  foreach iterm [electrical_violators] {
    set net [$iterm getNet]
    if { ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal] || $net eq "NULL" || [clock_like $net] } {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell $master -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [iterm_xy $iterm] \
      -buffer_name ${prefix}_[incr count] -net_name ${prefix}_net_$count
  }
  return $count
}

# Every net over the given slew (ns) or capacitance (pF) at any corner is
# driven harder: a buffer or inverter takes a drive four times larger (at
# most 16), and any other driver of less than drive 8 gets a sg13g2_buf_8
# beside it that drives the whole net. With both limits empty, the Liberty
# limits apply and the SDC is left as it is. Returns {upsized buffered
# skipped}.
proc drive_harder { slew cap prefix } {
  set tightened [expr {$slew ne "" && $cap ne ""}]
  if { $tightened } {
    set_max_transition $slew [current_design]
    set_max_capacitance $cap [current_design]
  }
  set net_names {}
  foreach iterm [electrical_violators] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend net_names [$net getName]
    }
  }
  set block [ord::get_db_block]
  set upsized 0
  set buffered 0
  set skipped 0
  foreach net_name [lsort -unique $net_names] {
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    if { $driver eq "NULL" || [clock_like $net] } {
      incr skipped
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind drive] } {
      if { $drive < 16 } {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_[expr {min(16, 4 * $drive)}]]
        incr upsized
      } else {
        incr skipped
      }
      continue
    }
    if { [regexp {_(8|16)$} $master] } {
      incr skipped
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
      -location [iterm_xy $driver] \
      -buffer_name ${prefix}_[incr buffered] -net_name ${prefix}_net_$buffered
  }
  if { $tightened } {
    set_max_transition 100 [current_design]
    set_max_capacitance 100 [current_design]
  }
  return [list $upsized $buffered $skipped]
}

# Antenna diodes in free sites, every other cell held: when the legaliser
# was free to move neighbours, the router had to redo thousands of their
# wires. Port nets, which the tree stage holds against repair, may take a
# diode.
proc diodes_in_free_sites { args } {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  set found [repair_antennas {*}$args]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return $found
}

# The gates that an antenna report (check_antennas -report_file) shows over
# a ratio.
proc antenna_gates { report } {
  set gates {}
  set gate ""
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*Pin:\s+(\S+)/[^/\s]+\s} $line -> name] } {
      set gate $name
    } elseif { [string match "*(VIOLATED)*" $line] && $gate ne "" && $gate ni $gates } {
      lappend gates $gate
    }
  }
  close $file
  return $gates
}

# A diode goes to the free site nearest its gate. Among the top's OR gates of
# sector outputs, packed with the diodes of their neighbours, that site lay
# 15 um away, and the router joined the diode through Metal4, above the
# Metal3 wire that broke the rule: twelve diodes in three passes left
# u_merge_west.west[26] at a ratio of 525 (the tenth pass's clean run). So
# the decap cell nearest each such gate, within reach um across and one row
# up or down, is taken out first, and the diode finds free sites beside it.
proc clear_decap_beside { gates reach } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set decaps {}
  foreach inst [$block getInsts] {
    if { [string match sg13g2_decap_* [[$inst getMaster] getName]] } {
      lappend decaps $inst
    }
  }
  set cleared 0
  foreach name $gates {
    set gate [$block findInst $name]
    if { $gate eq "NULL" } {
      continue
    }
    set box [$gate getBBox]
    set gx [expr {([$box xMin] + [$box xMax]) / 2}]
    set gy [$box yMin]
    set row [expr {[$box yMax] - [$box yMin]}]
    set best ""
    set best_distance 0
    foreach decap $decaps {
      if { $decap eq "NULL" } {
        continue
      }
      set dbox [$decap getBBox]
      set dx [expr {abs(([$dbox xMin] + [$dbox xMax]) / 2 - $gx)}]
      set dy [expr {abs([$dbox yMin] - $gy)}]
      if { $dx > $reach * $dbu || $dy > $row } {
        continue
      }
      set distance [expr {$dx + $dy}]
      if { $best eq "" || $distance < $best_distance } {
        set best $decap
        set best_distance $distance
      }
    }
    if { $best ne "" } {
      set index [lsearch -exact $decaps $best]
      lset decaps $index NULL
      odb::dbInst_destroy $best
      incr cleared
    }
  }
  return $cleared
}

# Diodes in free sites and an incremental detailed route, repeated while
# nets stay over the antenna ratio, at most three times. From the second
# round on, a decap cell beside every gate still over the ratio is taken out
# first. Returns the number of rounds.
proc repair_antenna_rounds { drc_report } {
  set round 0
  set report [file rootname $drc_report]_antenna_round.rpt
  while { [check_antennas -report_file $report] && $round < 3 } {
    incr round
    set gates [antenna_gates $report]
    set cleared [expr {$round > 1 ? [clear_decap_beside $gates 8.0] : 0}]
    utl::info FLW 813 "antenna round $round: [llength $gates] gates over the ratio, $cleared decap cells beside them taken out"
    diodes_in_free_sites
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
  }
  return $round
}

# Every signal wire is taken out before the round routes again.
proc destroy_signal_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# Detailed route with diodes after each pass while nets stay over the
# antenna ratio, at most three times. Returns the number of antenna rounds.
proc route_with_diodes { drc_report } {
  set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
  detailed_route {*}$route_args
  set round 0
  while { [check_antennas] && $round < 3 } {
    incr round
    diodes_in_free_sites
    detailed_route {*}$route_args
  }
  if { ![design_is_routed] } {
    error "the ECO round left unrouted nets"
  }
  return $round
}

# The routed database is extracted with OpenRCX and the result read back.
# Write the database before this. extract_parasitics rewrites every routed
# wire in place, drops the router's min-area patches and leaves paths that
# detailed_route rejects as non-orthogonal (DRT-1010).
proc extract_and_read { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Setup in the functional mode (test pins at 0, as sign-off holds them),
# hold with them free, and the electrical misses.
proc report_eco_timing { test_pins } {
  set_case_analysis 0 $test_pins
  report_worst_slack -max -digits 3
  report_tns -digits 3
  unset_case_analysis $test_pins
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators -digits 3
}
