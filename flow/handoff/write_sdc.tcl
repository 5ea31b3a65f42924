# CORNERS
# Every corner is loaded, so that the port budgets' reference pins are the
# registers nearest the mean clock arrival at all three of them.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)

# PARASITICS
# The extracted names hold '/' from the flattened hierarchy, so the SPEF
# divides its paths with '|' and is read with that divider.
foreach corner $corners {
  set spef $::env(HANDOFF_SPEF_$corner)
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)

# MEAN CLOCK ARRIVAL
# Logged, because the port budgets count from these means.
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner $corners {
    puts [format "mean arrival of %s at %s: %.3f ns" $name $corner [mean_clock_arrival $name $corner]]
  }
}

# MODE AS HELD BY THE TIMER
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC)
