# Loaded as ORFS's generate_abstract loads the design for the timing models,
# so that the arrivals are those that the models were written with.
source $::env(SCRIPTS_DIR)/load.tcl

set stem [expr {[env_var_exists_and_non_empty ABSTRACT_SOURCE] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
set result [find_sdc_file $stem.odb]
set design_stage [lindex $result 0]
load_design $stem.odb [file tail [lindex $result 1]]

if {$design_stage >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} elseif {$design_stage >= 3} {
  estimate_parasitics -placement
}
if {$design_stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

source [file join [file dirname [info script]] clock_tree.tcl]
