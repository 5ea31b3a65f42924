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

# TILE TOP-UP
# The diodes land in the tiles along the sectors' south edge after decap and
# spares went in, and the tree and repair buffers fill the merge tiles, which
# left those tiles at 5.7% decap and 1.5% spares. Each tile of the check's
# grid (from the die origin) that is short of the goals below gets more
# decap cells, or more spare gates with inputs tied low. They start on the
# tile's own cells, taken at a prime stride so that they spread over the
# tile, and the legaliser moves them to free sites.
proc tile_key { box tile } {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
  return [list [expr {$x / $tile}] [expr {$y / $tile}]]
}

proc tile_areas { tile pattern } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells [dict create]
  set kept [dict create]
  set anchors [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$inst isPlaced] || [string match sg13g2_fill* [$master getName]] } {
      continue
    }
    set key [tile_key [$inst getBBox] $tile]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set sum [expr {[dict exists $cells $key] ? [dict get $cells $key] : 0.0}]
    dict set cells $key [expr {$sum + $area}]
    if { [string match $pattern [$inst getName]] || [string match $pattern [$master getName]] } {
      set sum [expr {[dict exists $kept $key] ? [dict get $kept $key] : 0.0}]
      dict set kept $key [expr {$sum + $area}]
    }
    dict lappend anchors $key [$inst getLocation]
  }
  return [list $cells $kept $anchors]
}

set db [ord::get_db]

# DECAP
set decap_master [$db findMaster sg13g2_decap_8]
set decap_area [expr {double([$decap_master getWidth]) * [$decap_master getHeight] / $dbu / $dbu}]
set decap_goal 0.10
lassign [tile_areas [expr {round(100.0 * $dbu)}] sg13g2_decap_*] cells kept anchors
set added 0
dict for {key area} $cells {
  set have [expr {[dict exists $kept $key] ? [dict get $kept $key] : 0.0}]
  set count [expr {int(ceil(($decap_goal * $area - $have) / ((1.0 - $decap_goal) * $decap_area)))}]
  set spots [dict get $anchors $key]
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $spots [expr {($k * 7919) % [llength $spots]}]] x y
    set inst [odb::dbInst_create $block $decap_master "decap_top_[join $key _]_$k"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr added
  }
}
utl::info FLW 946 "$added decap cells added in tiles under [expr {$decap_goal * 100}]%"

# SPARES
set spare_goal 0.03
set spare_masters {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_mux2_1 sg13g2_a21oi_1}
set tie_master [$db findMaster sg13g2_tielo]
set group_area [expr {double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu}]
foreach name $spare_masters {
  set master [$db findMaster $name]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lassign [tile_areas [expr {round(150.0 * $dbu)}] spare*] cells kept anchors
set added 0
set touch {}
dict for {key area} $cells {
  set have [expr {[dict exists $kept $key] ? [dict get $kept $key] : 0.0}]
  set groups [expr {int(ceil(($spare_goal * $area - $have) / ((1.0 - $spare_goal) * $group_area)))}]
  set spots [dict get $anchors $key]
  for {set group 0} {$group < $groups} {incr group} {
    lassign [lindex $spots [expr {($group * 7919) % [llength $spots]}]] x y
    set prefix "spare_top_[join $key _]_$group"
    set low [odb::dbNet_create $block "${prefix}_low"]
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    [$tie findITerm L_LO] connect $low
    lappend touch $tie
    set index 0
    foreach name $spare_masters {
      set inst [odb::dbInst_create $block [$db findMaster $name] "${prefix}_[incr index]"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" } {
          $iterm connect $low
        }
      }
      lappend touch $inst
    }
    incr added
  }
}
utl::info FLW 947 "$added spare groups added in tiles under [expr {$spare_goal * 100}]%"
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] spare_ties.tcl]

# Supplies are joined before dont_touch, which global_connect skips.
global_connect
foreach inst $touch {
  $inst setDoNotTouch 1
}
detailed_placement
utl::info FLW 945 "$::diode_count diodes at the sector edges, placement violations: [check_placement -verbose]"

source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] global_route.tcl]

# CLUSTER INPUT SKEW ON A TRIAL ROUTE
# When the read address was still computed from the clu_bx pins, the tree
# stage's estimate put its registers (u_xing.bc_rd_addr) near the mean
# clock arrival, and sign-off found them 0.6 ns before it, 0.55 ns short of
# setup from clu_bx. A global route's
# estimate with the SDC read again gave the same path within 0.06 ns of
# sign-off, so the top is routed once here, and the registers that end
# cluster-input paths with less than skew_goal of setup slack are clocked
# later by sg13g2_buf_2 repeaters, each counted at skew_step. They are port
# registers, which may stand 0.5 ns from the port registers' mean arrival,
# so none is taken past skew_bound after that mean, or after the mean of all
# registers if that is earlier. The flow's global route then starts afresh.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_skew.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_pins

proc arrival_slow { pin } {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $found clk slow] * 1e9}]
}

set port_registers {}
foreach path_end [find_timing_paths -from [get_ports {clu_* s*_strip_*}] -path_delay max -corner slow \
                    -group_path_count 5000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [[$path_end pin] instance]]
}
foreach path_end [find_timing_paths -to [get_ports res_*] -path_delay max -corner slow \
                    -group_path_count 5000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [[lindex [[$path_end path] pins] 0] instance]]
}
set total 0.0
set count 0
foreach name [lsort -unique $port_registers] {
  set clock_pin [get_pins -quiet $name/CLK]
  if { $clock_pin ne "" } {
    set total [expr {$total + [arrival_slow $clock_pin]}]
    incr count
  }
}
set port_mean [expr {$total / $count}]
set all_mean [mean_clock_arrival clk slow]
set skew_base [expr {min($port_mean, $all_mean)}]
utl::info FLW 973 [format "mean clock arrival at slow: %.3f ns over %d port registers, %.3f ns over all" \
  $port_mean $count $all_mean]

set skew_goal 0.3
set skew_step 0.105
set skew_bound 0.4
set skew_pins [dict create]
set skew_slack [dict create]
foreach path_end [find_timing_paths -from [get_ports clu_*] -path_delay max -corner slow \
                    -group_path_count 500 -endpoint_path_count 1 -slack_max $skew_goal] {
  set clock_pin [get_pins -quiet [get_full_name [[$path_end pin] instance]]/CLK]
  if { $clock_pin eq "" } {
    continue
  }
  set net_name [[[sta::sta_to_db_pin $clock_pin] getNet] getName]
  dict lappend skew_pins $net_name [get_full_name $clock_pin]
  set slack [expr {[$path_end slack] * 1e9}]
  if { ![dict exists $skew_slack $net_name] || $slack < [dict get $skew_slack $net_name] } {
    dict set skew_slack $net_name $slack
  }
}
set skewed 0
set skew_registers 0
dict for {net_name pins} $skew_pins {
  set pins [lsort -unique $pins]
  set latest 0.0
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [arrival_slow [get_pins $pin]])}]
    lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] px py
    set x [expr {$x + double($px) / $dbu / [llength $pins]}]
    set y [expr {$y + double($py) / $dbu / [llength $pins]}]
  }
  set short [expr {$skew_goal - [dict get $skew_slack $net_name]}]
  set room [expr {$skew_base + $skew_bound - $latest}]
  set repeaters [expr {min(int(ceil($short / $skew_step)), int(floor($room / $skew_step)))}]
  utl::info FLW 974 [format "%s: %d clock pins from %s, setup slack %.3f ns, latest arrival %.3f ns, %d repeaters" \
    $net_name [llength $pins] [lindex $pins 0] [dict get $skew_slack $net_name] $latest [expr {max(0, $repeaters)}]]
  if { $repeaters <= 0 } {
    continue
  }
  incr skew_registers [llength $pins]
  for {set k 1} {$k <= $repeaters} {incr k} {
    set net [get_nets -of_objects [get_pins [lindex $pins 0]]]
    insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins [get_pins $pins] \
      -location [list $x $y] -buffer_name clk_route_skew_[incr skewed]
  }
}
detailed_placement
utl::info FLW 975 "$skewed skew repeaters ahead of $skew_registers cluster input registers, placement violations: [check_placement -verbose]"

# FUNCTIONAL MODE FOR THE REPAIR
# The repair after global routing works with scan_en and test_mode at 0, as
# the repair after the tree does (cts_post.tcl).
set_case_analysis 0 $test_pins

# HOLD AT THE SECTOR PINS
# As after the tree (cts_post.tcl), hold into the sector pins is repaired
# with more uncertainty on their clock pins.
set_clock_uncertainty -hold $::env(SECTOR_HOLD_UNCERTAINTY) \
  [get_pins -of_objects [get_cells -filter "ref_name == sector" *] -filter "name == clk"]
