# DESIGN
# One corner a session: with several corners loaded, write_timing_model
# gives every view the slow corner's clock to output.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# CONSTRAINTS
# The hand-off SDC of the mode is read without the clock ports' driving
# cells, because write_timing_model would add that cell's delay to every
# arc of the model.
set file [open $::env(HANDOFF_MODE_SDC)]
set lines [split [read $file] \n]
close $file
set clock_ports {}
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
    lappend clock_ports $port
  }
}
if {![llength $clock_ports]} {
  error "$::env(HANDOFF_MODE_SDC) creates no clock on a port"
}
set kept {}
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
    puts "left out: $line"
    continue
  }
  lappend kept $line
}
uplevel #0 [join $kept \n]

# MODEL
set lib $::env(HANDOFF_LIB)
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_CELL) $lib.raw

# CLOCK TREE AND SUPPLIES
# The writer's clock tree paths miss the registers, and its supplies are
# signal pins, so the model is rewritten from this session's own clock
# arrivals. Libraries that are not the kit's are models of a lower level.
set ::env(HANDOFF_CLOCK_TREE) [file rootname $lib]_clock_tree.txt
set ::env(HANDOFF_MODELS) {}
foreach path $::env(HANDOFF_LIBS) {
  if {![string match $::env(PDK_ROOT)/* $path] && ![string match $::env(FLOW_HOME)/* $path]} {
    lappend ::env(HANDOFF_MODELS) $path
  }
}
source [file join [file dirname [info script]] clock_tree.tcl]
exec python3 [file join [file dirname [info script]] rewrite_liberty.py] $lib.raw $lib \
  --clock-tree $::env(HANDOFF_CLOCK_TREE) >@ stdout 2>@ stderr
file delete $lib.raw
