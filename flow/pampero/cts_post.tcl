set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc micron { value } {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The capture flops may sit behind a clock gate, whose enable must not gate
# the table. Up the buffers from the net, the input of the first clock gate
# is taken instead, or the net itself when none is met.
proc ungated_net { net } {
  set up $net
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$up getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return $net
    }
    set master [[$driver getMaster] getName]
    if { [string match *lgcp* $master] } {
      return [[$driver findITerm CLK] getNet]
    }
    if { ![string match sg13g2_buf_* $master] } {
      return $net
    }
    set up [[$driver findITerm A] getNet]
  }
  return $net
}

# A placed buffer from the net in to a new net, which it returns
proc add_buffer { master_name name x y in_net } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block ${name}_out]
  $out_net setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm X] connect $out_net
  return $out_net
}

# Repeaters at most spacing apart along an L-shaped run, horizontal first,
# and the end buffer at the far corner
proc buffer_run { in_net from to prefix end_master } {
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set length [expr {$dx + $dy}]
  set repeaters [expr {max(0, int(ceil($length / $::trunk_spacing)) - 1)}]
  set net $in_net
  for {set k 1} {$k <= $repeaters} {incr k} {
    set s [expr {$k * $length / ($repeaters + 1)}]
    if { $s <= $dx } {
      set x [expr {$x0 + ($x1 > $x0 ? $s : -$s)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($s - $dx)}]
    }
    set net [add_buffer sg13g2_buf_8 ${prefix}_$k $x $y $net]
  }
  return [add_buffer $end_master ${prefix}_end $x1 $y1 $net]
}

# Late rising arrival of clk at a pin for one corner, in seconds
proc clock_arrival { pin corner } {
  sta::worst_slack_cmd max
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> path_corner] } {
      continue
    }
    if { $path_corner eq $corner && ($latest eq "" || [$path arrival] > $latest) } {
      set latest [$path arrival]
    }
  }
  $paths finish
  return $latest
}

proc register_mean { corner } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if { [[[$pin instance] cell] name] in {sector RM_IHPSG13_1P_512x16_c2_bm_bist} } {
      continue
    }
    set arrival [clock_arrival $pin $corner]
    if { $arrival ne "" } {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc sector_mean { corner } {
  set total 0.0
  foreach name $::sector_names {
    set total [expr {$total + [clock_arrival [get_pins $name/clk] $corner]}]
  }
  return [expr {$total / [llength $::sector_names]}]
}

# Clock tree latency that the sector's own view gives, in seconds
proc sector_insertion { path } {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if { $start >= 0 } {
    set start [string first max_clock_tree_path $text $start]
  }
  if { $start < 0 || ![regexp -start $start {cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $text -> value] } {
    utl::error FLW 931 "$path gives no max_clock_tree_path on the clk pin"
  }
  if { ![regexp {time_unit\s*:\s*"1ns"} $text] } {
    utl::error FLW 932 "$path is not in ns"
  }
  return [expr {$value * 1e-9}]
}

set_propagated_clock [all_clocks]
set clk_net [[$block findBTerm clk] getNet]
set clk_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clk_pin_y [expr {double([$clk_pin_box yMin] + [$clk_pin_box yMax]) / 2 / $dbu}]

# SECTOR TRUNK
# The four sector clock pins sit on the sectors' south edges, one sector
# pitch apart. From the west pin a trunk runs up the west margin and east
# across the corridor over the tables to the point between sectors 1 and 2,
# then splits twice, so that every sector sees the same run of wire and
# buffers. The leaf buffer is wide because the sector pin is a large load.
set ::trunk_spacing 400.0
set ::sector_names {}
set sector_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sector" } {
    continue
  }
  set pin_box [[lindex [[[$inst getMaster] findMTerm clk] getMPins] 0] getBBox]
  set origin [$inst getBBox]
  lappend sector_pins [list [$inst getName] \
    [expr {double([$origin xMin] + ([$pin_box xMin] + [$pin_box xMax]) / 2) / $dbu}] \
    [expr {double([$origin yMin]) / $dbu}]]
}
set sector_pins [lsort -real -index 1 $sector_pins]
foreach pin $sector_pins {
  lappend ::sector_names [lindex $pin 0]
}
if { [llength $sector_pins] != 4 } {
  utl::error FLW 933 "expected four sector clock pins, found [llength $sector_pins]"
}
set sector_y [lindex $sector_pins 0 2]
set table_top 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x16_c2_bm_bist" } {
    set table_top [expr {max($table_top, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}
set trunk_y [expr {($table_top + $sector_y) / 2}]
set leaf_y [expr {$sector_y - 14.0}]
set centre_x [expr {([lindex $sector_pins 1 1] + [lindex $sector_pins 2 1]) / 2}]
set west_x [expr {([lindex $sector_pins 0 1] + [lindex $sector_pins 1 1]) / 2}]
set east_x [expr {([lindex $sector_pins 2 1] + [lindex $sector_pins 3 1]) / 2}]

set root_x 12.0
set root_net [add_buffer sg13g2_buf_8 clk_sector_root $root_x $clk_pin_y $clk_net]
set sector_root [$block findInst clk_sector_root]
set up_net [buffer_run $root_net [list $root_x $clk_pin_y] [list $root_x $trunk_y] clk_sector_up sg13g2_buf_8]
set centre_net [buffer_run $up_net [list $root_x $trunk_y] [list $centre_x $trunk_y] clk_sector_centre sg13g2_buf_8]
set half_nets [list \
  [buffer_run $centre_net [list $centre_x $trunk_y] [list $west_x $trunk_y] clk_sector_west sg13g2_buf_8] \
  [buffer_run $centre_net [list $centre_x $trunk_y] [list $east_x $trunk_y] clk_sector_east sg13g2_buf_8]]
foreach pin $sector_pins half [list 0 0 1 1] branch_x [list $west_x $west_x $east_x $east_x] {
  lassign $pin name pin_x
  set leaf_net [buffer_run [lindex $half_nets $half] [list $branch_x $trunk_y] [list $pin_x $leaf_y] \
    clk_[string map {u_ {}} $name] sg13g2_buf_16]
  [[$block findInst $name] findITerm clk] connect $leaf_net
}

# TABLES BESIDE THEIR CAPTURE FLOPS
# Each table's clock pins get a buffer of their own, a sibling of the leaf
# buffer that clocks most of the flops on its DOUT pins, so that the read
# path sees no skew of the tree.
foreach held $::held_clock_pins {
  lassign $held name pin_name
  dict lappend table_pins $name $pin_name
}
foreach name [dict keys $table_pins] {
  set inst [$block findInst $name]
  if { [[$inst getMaster] getName] eq "sector" } {
    continue
  }
  set leaf_count [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL" } {
      continue
    }
    # Repair can leave a buffer between DOUT and its flop.
    set loads [$net getITerms]
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if { [string match *_buf_* [[$load_inst getMaster] getName]] } {
        set buffered [[$load_inst findITerm X] getNet]
        if { $buffered ne "NULL" } {
          lappend loads {*}[$buffered getITerms]
        }
      }
    }
    foreach load $loads {
      set clock_pin [[$load getInst] findITerm CLK]
      if { $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" } {
        dict incr leaf_count [[$clock_pin getNet] getName]
      }
    }
  }
  if { [dict size $leaf_count] == 0 } {
    utl::error FLW 934 "no capture flop found on the DOUT pins of $name"
  }
  set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaf_count] 0]
  set leaf_net [$block findNet $leaf]
  set leaf_driver ""
  foreach iterm [$leaf_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_driver [$iterm getInst]
    }
  }
  set box [$inst getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin]) / $dbu - 8.0}]
  if { $leaf_driver ne "" && [string match sg13g2_buf_* [[$leaf_driver getMaster] getName]] } {
    set parent [ungated_net [[$leaf_driver findITerm A] getNet]]
    set table_net [add_buffer [[$leaf_driver getMaster] getName] clk_table_[$inst getId] $x $y $parent]
  } else {
    set table_net [ungated_net $leaf_net]
  }
  foreach pin_name [dict get $table_pins $name] {
    [$inst findITerm $pin_name] connect $table_net
  }
  utl::info FLW 935 "$name clocked beside its capture flops, from [$table_net getName]"
}

# FAR CLOCK SINKS
# The tree builder hangs a few sinks far from their driver: spare flops in
# the west margin 1 mm from a buffer of the tree's upper levels, and the
# ring reset synchroniser 950 um from the ring_clk leaf buffer that also
# clocks two bridge flops beside it. Sinks that stand more than reach_limit
# from their driver are gathered into clusters of that radius, and each
# cluster gets a buffer at its centre, fed through repeaters at most
# repeater_spacing apart. One buffer at the centre of all far sinks of a net
# left the synchroniser 540 um from it, at 302 ps of slew at typical (at
# most 150). A far clock gate gets one strong buffer beside it and no
# repeaters: a reach chain ahead of the centre merge stage's gate made its
# registers launch 0.45 ns after the peak registers that they feed.
set reach_limit [micron 150.0]
set repeater_spacing 300.0
set far_sinks [dict create]
set far_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
    continue
  }
  set net [$clock_pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" } {
    continue
  }
  lassign [$driver getLocation] dx dy
  lassign [$inst getLocation] sx sy
  if { abs($dx - $sx) + abs($dy - $sy) <= $reach_limit } {
    continue
  }
  if { [string match *lgcp* [$master getName]] } {
    lappend far_gates $inst
  } else {
    dict lappend far_sinks [$net getName] $inst
  }
}

# The table clocks above were rewired in the database, so the parasitics
# are estimated again before the resizer inserts (else EST-0104).
estimate_parasitics -placement
set reach_count 0
foreach inst $far_gates {
  lassign [$inst getLocation] sx sy
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[[$inst findITerm CLK] getNet] getName]] \
    -load_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] \
    -location [list [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]] -buffer_name clk_reach_[incr reach_count]
}
dict for {net_name insts} $far_sinks {
  set clusters {}
  foreach inst $insts {
    lassign [$inst getLocation] sx sy
    set found 0
    for {set k 0} {$k < [llength $clusters]} {incr k} {
      lassign [lindex $clusters $k] cx cy members
      if { abs($cx - $sx) + abs($cy - $sy) <= $reach_limit } {
        lset clusters $k 2 [concat $members [list $inst]]
        set found 1
        break
      }
    }
    if { !$found } {
      lappend clusters [list $sx $sy [list $inst]]
    }
  }
  set driver ""
  foreach iterm [[$block findNet $net_name] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] dx dy
  set dx [expr {double($dx) / $dbu}]
  set dy [expr {double($dy) / $dbu}]
  foreach cluster $clusters {
    set members [lindex $cluster 2]
    set x 0.0
    set y 0.0
    set pins {}
    foreach inst $members {
      lassign [$inst getLocation] sx sy
      set x [expr {$x + double($sx) / $dbu / [llength $members]}]
      set y [expr {$y + double($sy) / $dbu / [llength $members]}]
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] -load_pins $pins \
      -location [list $x $y] -buffer_name clk_reach_[incr reach_count]

    # Repeaters from the cluster back toward the driver, horizontal run first
    set load_net [[[lindex $members 0] findITerm CLK] getNet]
    set length [expr {abs($dx - $x) + abs($dy - $y)}]
    set repeaters [expr {max(0, int(ceil($length / $repeater_spacing)) - 1)}]
    for {set k 1} {$k <= $repeaters} {incr k} {
      set s [expr {$k * $length / ($repeaters + 1)}]
      set run_x [expr {abs($dx - $x)}]
      if { $s <= $run_x } {
        set rx [expr {$x + ($dx > $x ? $s : -$s)}]
        set ry $y
      } else {
        set rx $dx
        set ry [expr {$y + ($dy > $y ? 1 : -1) * ($s - $run_x)}]
      }
      set load_driver ""
      foreach iterm [$load_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set load_driver [$iterm getInst]
        }
      }
      set load_pin [get_pins -of_objects [get_cells [$load_driver getName]] -filter "name == A"]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -load_pins $load_pin \
        -location [list $rx $ry] -buffer_name clk_reach_${reach_count}_repeater
      set load_net [[$load_driver findITerm A] getNet]
    }
  }
}
utl::info FLW 944 "$reach_count buffers beside clock sinks over [expr {$reach_limit / $dbu}] um from their driver"

# BALANCE AGAINST THE SECTOR VIEW
# The sector's view gives the latency of its own tree. Buffers go in at the
# root of the core tree until the top's registers see the clock that much
# later than the sector pins, so that both levels' flops see about the same
# edge. Should the top's registers be later already, the sector trunk is
# delayed instead.
proc add_delay { count later_side } {
  set block [ord::get_db_block]
  set clk_net [[$block findBTerm clk] getNet]
  set sector_root [$block findInst clk_sector_root]
  for {set k 0} {$k < $count} {incr k} {
    set index [incr ::delay_count]
    set delay_net [odb::dbNet_create $block clk_delay_${index}_out]
    $delay_net setSigType CLOCK
    # The first buffer ends up last in the chain and drives the long wire to
    # the tree, which took 404 ps of slew at slow from a drive-2 buffer.
    set master [expr {$index == 1 ? "sg13g2_buf_8" : "sg13g2_buf_2"}]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_delay_$index]
    $delay setLocation [micron [expr {4.0 + 2.0 * ($index % 8)}]] [micron [expr {$::clk_pin_y + 4.0 * ($index / 8)}]]
    $delay setPlacementStatus PLACED
    foreach iterm [$clk_net getITerms] {
      set on_trunk [expr {[$iterm getInst] eq $sector_root}]
      if { [$iterm isInputSignal] && ($later_side eq "sectors") == $on_trunk } {
        $iterm disconnect
        $iterm connect $delay_net
      }
    }
    [$delay findITerm A] connect $clk_net
    [$delay findITerm X] connect $delay_net
  }
}

proc deficit {} {
  estimate_parasitics -placement
  return [expr {[sector_mean slow] + $::insertion_slow - [register_mean slow]}]
}

# Each round adds the buffers that the last round's step per buffer asks
# for. The first buffer drives the whole tree and is slower than the rest,
# so the step is measured again every round.
set ::insertion_slow [sector_insertion $::env(SECTOR_SLOW_LIB)]
set insertion_fast [sector_insertion $::env(SECTOR_FAST_LIB)]
set ::clk_pin_y $clk_pin_y
set ::delay_count 0
set first [deficit]
set side [expr {$first > 0 ? "registers" : "sectors"}]
set remaining [expr {abs($first)}]
set added 1
add_delay 1 $side
for {set round 0} {$round < 4} {incr round} {
  set left [expr {[deficit] * ($side eq "registers" ? 1 : -1)}]
  set step [expr {($remaining - $left) / $added}]
  utl::info FLW 939 [format "balance round %d: %d buffers, %.3f ns left, %.3f ns a buffer" \
    $round $::delay_count [expr {$left * 1e9}] [expr {$step * 1e9}]]
  if { $step <= 0 || $left < $step / 2 } {
    break
  }
  set added [expr {int(round($left / $step))}]
  set remaining $left
  add_delay $added $side
}
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} insertion [list $::insertion_slow $insertion_fast] {
  set arrivals {}
  foreach name $::sector_names {
    lappend arrivals [format %.3f [expr {[clock_arrival [get_pins $name/clk] $corner] * 1e9}]]
  }
  utl::info FLW 936 [format "%s: sector pins at %s ns, view latency %.3f ns, top registers at %.3f ns mean" \
    $corner [join $arrivals " "] [expr {$insertion * 1e9}] [expr {[register_mean $corner] * 1e9}]]
}
utl::info FLW 937 "$::delay_count delay buffers ahead of the [expr {$side eq {registers} ? {core tree} : {sector trunk}}]"

# PORT BUDGETS AFTER THE TREE
# The SDC counts its port budgets from the mean clock arrival once the tree
# is built, so it is read again before repair.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# CLUSTER INPUT SKEW
# Cluster inputs have 4.2 ns of input delay, and the 5% derates on a 4.5 ns
# tree take another 0.45 ns. Since clu_bx is registered at its pin, no
# cluster path comes near the threshold, and this step is kept for any that
# does. Registers whose worst path starts at a cluster pin and has less than
# skew_threshold of slack are therefore clocked later, by repeaters ahead of
# their clock pins, up to skew_target after the mean. Port registers may
# stand 0.5 ns from the mean, so the target leaves 0.15 ns for routing. The
# threshold is wide because those paths lose slack after routing: 0.3 ns in
# the second pass, and 1.14 ns in the third, from +0.59 ns at global route
# to -0.55 ns at sign-off on the crossing's read address (u_xing.bc_rd_addr),
# whose registers sign-off found clocked 0.6 ns before the mean. The tree's
# estimate still puts them near the mean, so the post-route ECO (eco.tcl)
# takes them later from the extraction.
estimate_parasitics -placement
set skew_target 0.35e-9
set skew_threshold 1.2
set skew_step 0.1e-9
set skew_pins [dict create]
foreach path_end [find_timing_paths -from [get_ports clu_*] -path_delay max \
                    -group_path_count 200 -endpoint_path_count 1 -slack_max $skew_threshold] {
  set endpoint [$path_end pin]
  set inst [$endpoint instance]
  set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
  if { $clock_pin eq "" } {
    continue
  }
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  dict lappend skew_pins [$net getName] [get_full_name $clock_pin]
}
set mean_slow [register_mean slow]
set skewed 0
dict for {net_name pins} $skew_pins {
  set pins [lsort -unique $pins]
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [clock_arrival [get_pins $pin] slow])}]
  }
  set count [expr {min(6, int(floor(($mean_slow + $skew_target - $latest) / $skew_step)))}]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] px py
    set x [expr {$x + double($px) / $dbu / [llength $pins]}]
    set y [expr {$y + double($py) / $dbu / [llength $pins]}]
  }
  for {set k 1} {$k <= $count} {incr k} {
    set net [get_nets -of_objects [get_pins [lindex $pins 0]]]
    insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins [get_pins $pins] \
      -location [list $x $y] -buffer_name clk_skew_[incr skewed]
  }
}
estimate_parasitics -placement
utl::info FLW 943 [format "%d skew repeaters ahead of %d cluster input registers, top registers at %.3f ns mean" \
  $skewed [llength [concat {*}[dict values $skew_pins]]] [expr {[register_mean slow] * 1e9}]]

# REBUFFER CHAINS
# Setup repair at placement strings rebuffer cells in series on side paths,
# and later repair fails on them. Chains of four or more are taken out
# (rebuffer_chains.tcl) before the tree's repair and again after it.
source [file join [file dirname $::env(POST_CTS_TCL)] rebuffer_chains.tcl]

# REPAIR AFTER THE TREE
# The tree stage's nets are sized again against the slew and capacitance
# margins. Setup is then repaired in the functional mode, with scan_en and
# test_mode held at 0 as sign-off holds them there, since the paths from
# those pins through the reset and test logic can't be met at the core
# period and would take the repair's effort. Hold is repaired with them
# free, so that the shift paths are covered too.
estimate_parasitics -placement
repair_design_helper
set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_pins
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose

# Repair here strings rebuffer cells in series too. They are taken out and
# setup is repaired again by sizing alone, then hold.
source [file join [file dirname $::env(POST_CTS_TCL)] rebuffer_chains.tcl]
estimate_parasitics -placement
repair_timing -setup -skip_buffering -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
unset_case_analysis $test_pins

# HOLD AT THE SECTOR PINS
# The sector's own views give the hold time of its input pins. The register
# file's cfg_wdata reached them 0.1 ns inside it after extraction, because
# the core tree and the sector trunk come out unlike their estimates, so
# their clock pins carry more hold uncertainty while the repair runs.
set sector_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == sector" *] -filter "name == clk"]
set_clock_uncertainty -hold $::env(SECTOR_HOLD_UNCERTAINTY) $sector_clock_pins
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

# DECAP
source [file join $::env(COMMON_FLOW_DIR) decap.tcl]
detailed_placement
utl::info FLW 938 "placement violations after decap: [check_placement -verbose]"

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
