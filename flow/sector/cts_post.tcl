# BAND ROOTS
# The tree builder moves a root's driver a few microns, off the rows, and a
# held cell stays there (its supply pins then miss the rails). The roots are
# legalised with the rest from here on.
foreach band {s x y} {
  [[ord::get_db_block] findInst clock_root_$band] setPlacementStatus PLACED
}

# LONG CLOCK BRANCHES
# A branch that crosses an SRAM is routed around it, up to three times its
# estimated length. One such branch reached 522 ps of slew at typical on
# the ring-write address flops, so branches are cut every 250 um.
repair_clock_nets -max_wire_length 250

# CLOCK REPEATERS
# repair_clock_nets sizes its repeaters to the Liberty slew limit from the
# placement estimate. The routed sector of the fourth pass had a drive-2
# repeater on 260 fF ahead of the strip-input registers: they were clocked
# 0.77 ns after the mean arrival (port registers may stand 0.5 ns from it),
# five clock pins saw over 150 ps of slew at typical, and the strip inputs
# missed hold by 0.175 ns at slow. Every repeater on a clock net is made
# drive 16 before the branches are balanced.
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {(^|/)(wire|max_length)[0-9]+$} [$inst getName]] || $master eq "sg13g2_buf_16" } {
    continue
  }
  set output [$inst findITerm X]
  if { $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" } {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
  incr resized
}
utl::info FLW 987 "$resized clock repeaters made drive 16"

source [file join $::env(SECTOR_FLOW_DIR) clock_balance.tcl]

# PORT BUDGETS AFTER THE TREE
# The SDC counts its port budgets from the mean clock arrival once the tree
# is built, so it is read again before repair.
set ::clock_tree_built 1
source $::env(SECTOR_SDC)
estimate_parasitics -placement

# PORT NETS
# Hold repair once put delay cells on input port nets, ahead of the port
# buffer that sign-off wants first. The nets between ports and their
# buffers are therefore left alone from here on.
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}

# LONG SIGNAL NETS
# The broadcast inputs and window outputs cross SRAM0. Unbuffered, a
# broadcast input net was 751 fF after routing against a placement estimate
# of a third of that, so long nets get repeaters before timing repair.
# Repeaters every 400 um (1,458 of them) crowded the rows at SRAM0's pin
# edge, where those over the macro are legalised, and global routing did
# not converge there.
repair_design -max_wire_length 600 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# REPAIR IN THE FUNCTIONAL MODE
# With scan_en and test_mode free, the paths from them into the clock gates'
# SCE pins (351 endpoints, -0.18 ns at best) took all of setup repair's
# passes, and a bc_pos path into a window-cut select register was left at
# -0.32 ns behind port and fanout buffers of drive 1. Sign-off holds both
# pins constant in every mode, so setup is repaired with them at 0, and
# hold with them free, so that the shift paths are covered too.
set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_pins
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
unset_case_analysis $test_pins
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

# DECAP
source [file join $::env(COMMON_FLOW_DIR) decap.tcl]
detailed_placement
optimize_mirroring
utl::info FLW 972 "placement violations after decap: [check_placement -verbose]"

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}
