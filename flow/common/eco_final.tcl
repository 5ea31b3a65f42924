source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join $::env(COMMON_FLOW_DIR) eco.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# The level's own extraction comes from a session of its own
# (extract_spef.tcl), so the wires here stay as the router left them. New
# cells go into free sites with every other cell held, only the nets of new
# and resized cells lose their wires, and the router completes them.
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set test_pins [get_ports {scan_en test_mode}]
report_eco_timing $test_pins

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# CLOCK LEAVES
# A clock net with a sink over clock_slew_goal at slow whose driver stands
# over reach um from the centre of its sinks gets a sg13g2_buf_16 at that
# centre: a repeater of the tree 265 um from four strip calibration flops
# gave them 228 ps at typical (at most 150). A goal of 0.19 ns at slow put
# in 22 such buffers on the sector, where five pins missed at typical, and
# the capture registers behind them then missed hold by up to 0.35 ns,
# since the round's own timing had no parasitics for the new nets. So only
# the first pass adds them, and the second takes out every one whose input,
# the far end of the old wire, sees less than the goal. Resized cells are
# legalised with the new ones, since a larger drive can overlap its
# neighbours.
set reach 100.0
set clock_slew_goal 0.25
set needless {}
foreach inst [expr {$::env(ECO_PASS) > 1 ? [$block getInsts] : {}}] {
  if { [string match eco_clock_* [$inst getName]] && [get_property [sta_pin [$inst findITerm A]] slew_max] < $clock_slew_goal } {
    lappend needless [$inst getName]
  }
}
# remove_buffers stops here on the global router's incremental state
# (GRT-0703), so the sinks are moved back by hand.
set rejoined_drivers {}
foreach name $needless {
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  lappend rejoined_drivers [net_driver $in_net]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
utl::info FLW 990 "[llength $needless] clock buffers of an earlier pass taken out"
set clock_buffers 0
foreach net [expr {$::env(ECO_PASS) == 1 ? [$block getNets] : {}}] {
  set driver [net_driver $net]
  if { [$net getSigType] ne "CLOCK" || $driver eq "NULL" } {
    continue
  }
  set sinks {}
  set worst 0.0
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set pin [sta_pin $iterm]
    lappend sinks $pin
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lassign [iterm_xy $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  if { [llength $sinks] == 0 || $worst < $clock_slew_goal } {
    continue
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  lassign [iterm_xy $driver] dx dy
  if { abs($dx - $x) + abs($dy - $y) < $reach } {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $sinks \
    -location [list $x $y] -buffer_name eco_clock_$::env(ECO_PASS)_[incr clock_buffers] -net_name eco_clock_net_$::env(ECO_PASS)_$clock_buffers
}
utl::info FLW 976 "$clock_buffers clock buffers beside far sinks"
set count_file [open $::env(RESULTS_DIR)/5_2_eco_final.clock w]
puts $count_file $clock_buffers
close $count_file

# ROOT BALANCE
# The top's delay chain is sized at the tree from placement estimates,
# which put its registers 0.7 ns later than extraction did. Sign-off then
# found them 0.23 ns before the sectors' own registers, and flat timing,
# which counts the cluster inputs' budget from the mean of both, missed
# setup by 0.08 ns on the read address. So the first pass adds sg13g2_buf_2
# ahead of every load of the clock port but the sector trunk, each counted
# at root_step, until the top's registers meet the sector pins' mean
# arrival plus the sector's own mean register latency (ECO_SECTOR_LATENCY,
# from the sector's sign-off). Paths into the sector pins had over 1 ns of
# setup and paths out of them 0.9 ns of hold flat.
proc arrival_slow { pin } {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $found clk slow] } {
    return ""
  }
  return [expr {[dict get $found clk slow] * 1e9}]
}

proc register_mean_slow { block } {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    set clock_iterm [$inst findITerm CLK]
    if { [[$inst getMaster] isBlock] || $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" } {
      continue
    }
    set arrival [arrival_slow [sta_pin $clock_iterm]]
    if { $arrival ne "" } {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

set root_step 0.1
set root_buffers 0
if { $::env(ECO_PASS) == 1 && [info exists ::env(ECO_SECTOR_LATENCY)] } {
  set sector_total 0.0
  set sector_count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "sector" } {
      set sector_total [expr {$sector_total + [arrival_slow [sta_pin [$inst findITerm clk]]]}]
      incr sector_count
    }
  }
  if { $sector_count == 0 } {
    utl::error FLW 928 "ECO_SECTOR_LATENCY is set but the block holds no sector"
  }
  set sector_mean [expr {$sector_total / $sector_count + $::env(ECO_SECTOR_LATENCY)}]
  set top_mean [register_mean_slow $block]
  set count [expr {int(round(($sector_mean - $top_mean) / $root_step))}]
  set clock_net [[$block findBTerm clk] getNet]
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_sector_root" } {
      lappend loads [sta_pin $iterm]
    }
  }
  lassign [iterm_xy [sta::sta_to_db_pin [lindex $loads 0]]] x y
  for {set k 1} {$k <= $count} {incr k} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
      -location [list $x $y] -buffer_name eco_root_[incr root_buffers] -net_name eco_root_net_$root_buffers
    set driver [net_driver [[sta::sta_to_db_pin [lindex $loads 0]] getNet]]
    set loads [list [sta_pin [[$driver getInst] findITerm A]]]
  }
  utl::info FLW 929 [format "root balance: sector registers at %.3f ns, top registers at %.3f ns, %d buffers, now %.3f ns" \
    $sector_mean $top_mean $root_buffers [register_mean_slow $block]]
}

# EARLY PORT REGISTERS
# Port registers may stand 0.5 ns from their mean clock arrival at slow,
# each taken midway between its early and late arrival as sign-off takes it.
# The sector's first rounds left window-cut select registers 0.58 ns before
# it, which also cost their bc_pos paths 0.05 ns of setup, so registers more
# than port_bound before the mean get sg13g2_buf_2 repeaters ahead of their
# clock pins, each counted at 0.1 ns, none taking a register of its leaf
# past the mean. A bound of 0.42 ns left the late strip-input registers
# 0.514 ns after a mean that the early ones held down.
set port_bound 0.35
set data_inputs {}
foreach port [all_inputs] {
  if { ![regexp {^(clk|rst_n|ring_clk|ring_rst_n|scan_en|test_mode|scan_in.*)$} [get_full_name $port]] } {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if { ![string match scan_out* [get_full_name $port]] } {
    lappend data_outputs $port
  }
}
set port_clock_pins {}
foreach path_end [find_timing_paths -from $data_inputs -path_delay max -corner slow \
                    -group_path_count 10000 -endpoint_path_count 1] {
  lappend port_clock_pins "[get_full_name [[$path_end pin] instance]]/CLK"
}
foreach path_end [find_timing_paths -to $data_outputs -path_delay max -corner slow \
                    -group_path_count 10000 -endpoint_path_count 1] {
  lappend port_clock_pins "[get_full_name [[lindex [[$path_end path] pins] 0] instance]]/CLK"
}
set arrivals [dict create]
foreach name [lsort -unique $port_clock_pins] {
  set pin [get_pins -quiet $name]
  if { $pin ne "" && [set arrival [arrival_slow $pin]] ne "" } {
    dict set arrivals $name $arrival
  }
}
set port_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / max(1, [dict size $arrivals])}]
set early [dict create]
dict for {name arrival} $arrivals {
  if { $arrival < $port_mean - $port_bound } {
    dict lappend early [[[sta::sta_to_db_pin [get_pins $name]] getNet] getName] $name
  }
}
set port_repeaters 0
dict for {net_name names} $early {
  set earliest 1e9
  set latest 0.0
  foreach iterm [[$block findNet $net_name] getITerms] {
    if { [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] } {
      set arrival [arrival_slow [sta_pin $iterm]]
      if { $arrival ne "" } {
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
  foreach name $names {
    set earliest [expr {min($earliest, [dict get $arrivals $name])}]
  }
  set count [expr {min(int(ceil(($port_mean - $port_bound + 0.05 - $earliest) / 0.1)), int(floor(($port_mean - $latest) / 0.1)))}]
  if { $count <= 0 } {
    continue
  }
  set pins [get_pins $names]
  lassign [iterm_xy [sta::sta_to_db_pin [lindex $pins 0]]] x y
  for {set k 1} {$k <= $count} {incr k} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list $x $y] -buffer_name eco_port_skew_$::env(ECO_PASS)_[incr port_repeaters]
  }
}
utl::info FLW 991 [format "port registers: mean clock arrival %.3f ns at slow over %d, %d repeaters ahead of early ones" \
  $port_mean [dict size $arrivals] $port_repeaters]

# SKEW REPEATERS AHEAD OF LATE REGISTERS
# The top's tree stage (CLUSTER INPUT SKEW in cts_post.tcl) and its global
# routing (antennas.tcl) clock the cluster-input registers later through
# chains of sg13g2_buf_2, sized on estimated wires. In the fifth clean run
# the extraction put eight read-base registers behind such a chain 0.577 ns
# after the mean clock arrival over every register, from which sign-off
# counts the port-register window (at most 0.5 ns); this level's own
# extraction, read as here, gave the same arrivals to the picosecond. So
# each pass measures every leaf that such a chain drives, and where its
# latest register stands more than skew_bound after that mean, takes from
# the chain's end one buffer for each 0.1 ns over (rounded up). Setup on the
# cluster-input paths is then repaired below, and the next pass measures
# again on a new extraction. The sinks are moved back by hand, as above.
set skew_bound 0.45
set all_mean [register_mean_slow $block]
proc is_skew_repeater { name } {
  return [expr {[string match clk_skew_* $name] || [string match clk_route_skew_* $name]}]
}
# Every leaf is measured before any chain is shortened, since the timer's
# arrivals stay as they were until it is brought up to date.
set late_leaves {}
foreach inst [$block getInsts] {
  if { ![is_skew_repeater [$inst getName]] } {
    continue
  }
  set latest ""
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock] } {
      set arrival [arrival_slow [sta_pin $iterm]]
      if { $arrival ne "" && ($latest eq "" || $arrival > $latest) } {
        set latest $arrival
      }
    }
  }
  if { $latest ne "" && $latest > $all_mean + $skew_bound } {
    lappend late_leaves [list [$inst getName] $latest]
  }
}
set skew_removed 0
foreach leaf $late_leaves {
  lassign $leaf name latest
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    continue
  }
  set count [expr {int(ceil(($latest - $all_mean - $skew_bound) / 0.1))}]
  set removed 0
  set buffer $inst
  while { 1 } {
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm X] getNet]
    foreach iterm [$out_net getITerms] {
      if { [$iterm getInst] ne $buffer } {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    incr removed
    set driver [net_driver $in_net]
    if { $removed >= $count || $driver eq "NULL" || ![is_skew_repeater [[$driver getInst] getName]] } {
      break
    }
    set buffer [$driver getInst]
  }
  if { $driver ne "NULL" } {
    lappend rejoined_drivers $driver
  }
  incr skew_removed $removed
  utl::info FLW 811 [format "%s: latest register %.3f ns against a mean of %.3f ns, %d skew repeaters taken out" \
    $name $latest $all_mean $removed]
}
utl::info FLW 812 "$skew_removed skew repeaters taken out ahead of late registers"

# LATE PORT REGISTERS
# Clock nets that cross a SRAM in the sector are routed round its side
# margin: the first pass's buffer beside the far sinks of one such net
# hung on 1,656 um of wire for 300 um of distance (0.56 ns of slew at
# slow), and the strip-input registers below it stood 0.508 ns after the
# port registers' mean. From each register more than late_bound after the
# mean, its clock path is walked up. A single-sink net whose wire reaches
# farther from both of its ends than they stand apart, and over
# detour_reach um, gets a sg13g2_buf_16 at that farthest point of its
# wire, which lies in the margin, where cells can stand.
set late_bound 0.42
set detour_reach 250.0
proc wire_far_point { net from to } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $from fx fy
  lassign $to tx ty
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set best -1.0
  set far {}
  while { [set op [$decoder next]] != 12 } {
    if { $op == 4 || $op == 5 } {
      lassign [$decoder getPoint] x y
      set x [expr {double($x) / $dbu}]
      set y [expr {double($y) / $dbu}]
      set reach [expr {min(abs($x - $fx) + abs($y - $fy), abs($x - $tx) + abs($y - $ty))}]
      if { $reach > $best } {
        set best $reach
        set far [list $x $y]
      }
    }
  }
  return [list $best $far]
}
set detours [dict create]
dict for {name arrival} $arrivals {
  if { $arrival <= $port_mean + $late_bound } {
    continue
  }
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  for {set level 0} {$level < 12 && $net ne "NULL"} {incr level} {
    set driver [net_driver $net]
    if { $driver eq "NULL" || [$net getWire] eq "NULL" } {
      break
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend sinks $iterm
      }
    }
    if { [llength $sinks] == 1 && ![dict exists $detours [$net getName]] } {
      set from [iterm_xy $driver]
      set to [iterm_xy [lindex $sinks 0]]
      set span [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
      lassign [wire_far_point $net $from $to] reach far
      if { $reach > $span && $reach > $detour_reach } {
        dict set detours [$net getName] [list $far $reach $span]
      }
    }
    set input [[$driver getInst] findITerm A]
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
}
set detour_repeaters 0
dict for {net_name found} $detours {
  lassign $found far reach span
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [sta_pin $iterm]
    }
  }
  utl::info FLW 918 [format "clock net %s reaches %.0f um from its ends, %.0f um apart: repeater at (%.1f, %.1f)" \
    $net_name $reach $span {*}$far]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $net_name] -load_pins $loads -location $far \
    -buffer_name eco_detour_$::env(ECO_PASS)_[incr detour_repeaters] -net_name eco_detour_net_$::env(ECO_PASS)_$detour_repeaters
}
utl::info FLW 919 "$detour_repeaters repeaters on clock detours above late port registers"

# INPUT PATHS
# Registers that end input-port paths short of setup are left to timing
# repair below, with their clocks as the tree built them. Repeaters ahead
# of their clock pins, timed here on estimated wires, counted 0.1 ns each
# and put the read-address registers 0.366 ns after the port registers'
# mean; sign-off, on the routed repeaters, put them 0.577 ns after it (a
# limit of 0.5) in the fifth clean run, while their clu_bx paths kept
# 0.31 ns of setup.

# SLOW DATA PINS
# Along the worst path to each register within slow_margin of setup at slow,
# a net whose only load sees over slow_slew of slew, and whose driver is not
# a buffer, gets a sg13g2_buf_4 beside its driver. On the top, drive-1
# selects ahead of the read-address registers drove 36 to 43 fF at 0.44 to
# 0.64 ns of slew, which cost up to 0.5 ns of delay and raised a register's
# setup time from 0.33 to 0.46 ns; the repair's own buffering had stopped
# there (RSZ-0074, below). A buffer beside the last select alone helped one
# register and not another, whose long wire came one gate earlier. The
# margin is 0.25 ns: timed flat, the top's input budget ends 0.2 ns later
# than in the top's own run, and read-address bits at +0.03 to +0.2 ns there
# missed by up to 0.181 ns. A load that is itself a buffer gets none: a
# fifth pass put one ahead of an earlier pass's buffer on the table read
# into access_rdata, and that path went from +0.05 to -0.19 ns.
set slow_margin 0.25
set slow_slew 0.3
set slow_buffers 0
set slow_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $slow_margin] {
  foreach pin [[$path_end path] pins] {
    if { [get_property $pin direction] ne "input" || [$pin is_top_level_port] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [clock_like $net] || [dict exists $slow_nets [$net getName]] } {
      continue
    }
    set loads 0
    foreach other [$net getITerms] {
      if { [$other isInputSignal] } {
        incr loads
      }
    }
    set driver [net_driver $net]
    if { $loads != 1 || $driver eq "NULL" || [llength [$net getBTerms]] > 0
         || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
         || [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
         || [get_property $pin slew_max] <= $slow_slew } {
      continue
    }
    dict set slow_nets [$net getName] 1
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pin \
      -location [iterm_xy $driver] -buffer_name eco_data_$::env(ECO_PASS)_[incr slow_buffers] \
      -net_name eco_data_net_$::env(ECO_PASS)_$slow_buffers
  }
}
utl::info FLW 925 "$slow_buffers buffers ahead of slow data pins"

# ELECTRICAL MISSES
# Macro input pins get a buffer of their own, a macro output over its
# capacitance limit a buffer beside it for all its loads, and other drivers
# are made stronger (flow/common/eco.tcl).
set macro_buffers [buffer_macro_pins sg13g2_buf_4 eco_macro_$::env(ECO_PASS)]
set output_buffers 0
foreach iterm [electrical_violators] {
  set net [$iterm getNet]
  if { ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal] || $net eq "NULL" || [clock_like $net] } {
    continue
  }
  set loads {}
  foreach load [$net getITerms] {
    if { [$load isInputSignal] } {
      lappend loads [sta_pin $load]
    }
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $loads \
    -location [iterm_xy $iterm] -buffer_name eco_output_$::env(ECO_PASS)_[incr output_buffers] -net_name eco_output_net_$::env(ECO_PASS)_$output_buffers
}
lassign [drive_harder {} {} eco_drive_$::env(ECO_PASS)] upsized buffered skipped
utl::info FLW 977 "electrical: $macro_buffers macro inputs and $output_buffers macro outputs buffered, $upsized drivers upsized, $buffered buffered, $skipped nets left"

# TIMING
# Setup with the test pins at 0, as sign-off holds them, and hold with them
# free. The margins are those that sign-off and the flat timing must read
# (0.1 ns setup, 0.05 ns hold) with a little more in hand: at 0.05 ns, the
# clean rebuild's top read -0.031 ns at sign-off.
# Rebuffering builds its trees from the global routes, and on a net whose
# cell an earlier pass resized it can stop (RSZ-0074, a route to one pin of
# two): the top's third pass stopped so on the read-address logic. Setup is
# then repaired by sizing and pin swaps alone. That stopped there too, so a
# repair that stops is reported (FLW 926, 927) and the round goes on with
# what it has; sign-off judges the result. On the top, buffer removal
# crashed the repair (signal 11 in its unbuffering move, on a long-wire
# buffer ahead of the table read), so the top's flow sets
# ECO_SKIP_BUFFER_REMOVAL.
set setup_options {}
if { [info exists ::env(ECO_SKIP_BUFFER_REMOVAL)] } {
  set setup_options -skip_buffer_removal
}
set_case_analysis 0 $test_pins
if { [catch {repair_timing -setup -setup_margin 0.15 -repair_tns 100 {*}$setup_options} message] } {
  utl::warn FLW 924 "setup repair stopped ($message); repaired again without buffering"
  if { [catch {repair_timing -setup -skip_buffering -setup_margin 0.15 -repair_tns 100 {*}$setup_options} message] } {
    utl::warn FLW 926 "setup repair without buffering stopped too ($message)"
  }
}
unset_case_analysis $test_pins
if { [catch {repair_timing -hold -hold_margin 0.08} message] } {
  utl::warn FLW 927 "hold repair stopped ($message)"
}

# NETS OPEN IN THE EXTRACTION
# OpenRCX can leave a pin of a routed net off the net's resistor tree where
# several wires end at one point (a spare flop's RESET_B in one sector
# build), and sign-off then fails the net's parasitics although LVS is
# clean. The router draws the same wires again, so each such pin of a tie
# net gets a tie cell of its own beside it. Other open nets are routed again.
set open_nets {}
set open_ties 0
set new_ties {}
foreach line [split [exec python3 [file join $::env(COMMON_FLOW_DIR) spef_open_nets.py] $::env(ECO_SPEF_DIR)/slow.spef] "\n"] {
  set fields [split [string trim $line] " "]
  if { $fields eq {} } {
    continue
  }
  set net [$block findNet [lindex $fields 0]]
  if { $net eq "NULL" } {
    utl::error FLW 986 "net [lindex $fields 0] of the extraction is not in the design"
  }
  lappend open_nets $net
  set driver [net_driver $net]
  if { $driver eq "NULL" || ![string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set tie_master [[$driver getInst] getMaster]
  foreach pin [lrange $fields 1 end] {
    set slash [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if { $inst eq "NULL" } {
      utl::error FLW 987 "pin $pin of the extraction is not in the design"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set tie [odb::dbInst_create $block $tie_master "eco_tie_$::env(ECO_PASS)_$open_ties"]
    set tie_net [odb::dbNet_create $block "eco_tie_$::env(ECO_PASS)_${open_ties}_net"]
    set location [$inst getLocation]
    $tie setLocation [lindex $location 0] [lindex $location 1]
    $tie setPlacementStatus PLACED
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tie_net
    $inst setDoNotTouch $held
    [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
    lappend new_ties $tie
    incr open_ties
  }
}
global_connect
foreach tie $new_ties {
  $tie setDoNotTouch 1
}
utl::info FLW 985 "[llength $open_nets] nets open in the extraction, $open_ties tie cells added"

# LEGALISE THE NEW CELLS
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
utl::info FLW 978 "placement violations after the round: [check_placement -verbose]"

# DECAP TOP-UP
# Decap is the last placement step of every pass, so that no later cell
# leaves a 100 um tile under 8%: the clean rebuild's sector ended one tile
# at 7.58% after its last pass. Tiles are filled to 9% in free sites with
# every other cell held.
source [file join $::env(COMMON_FLOW_DIR) tiles.tcl]
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set decap_added [add_decap_cells 0.09 eco_decap_$::env(ECO_PASS)]
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
utl::info FLW 958 "$decap_added decap cells added, placement violations: [check_placement -verbose]"

# ROUTE THE CHANGED NETS
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
foreach driver $rejoined_drivers {
  set net [$driver getNet]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
foreach net $open_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
utl::info FLW 979 "$changed nets to route again"
# A pass that changes no net leaves the next pass the same extraction, so
# the flow skips the passes after it (sector.mk, pampero.mk).
set changed_file [open $::env(RESULTS_DIR)/5_2_eco_final.changed w]
puts $changed_file $changed
close $changed_file
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_final.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_final_drc.rpt \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
utl::info FLW 984 "antenna rounds after the round: [repair_antenna_rounds $::env(REPORTS_DIR)/5_2_eco_final_drc.rpt]"
check_antennas -report_file $::env(REPORTS_DIR)/eco_final_antenna.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
