# CLOCK ARRIVAL AT THE REGISTERS
# Sourced by a session that holds the design, its parasitics and the mode
# constraints, with the clock ports as the timing model sees them. Derates
# are taken out because the model carries none. Instances of a lower
# level's model (HANDOFF_MODELS) are left out, because their clock pin is
# no register and their own view gives the tree behind it.
unset_timing_derate

set model_cells {}
foreach model_lib [expr {[info exists ::env(HANDOFF_MODELS)] ? $::env(HANDOFF_MODELS) : {}}] {
  set file [open $model_lib]
  foreach {-> name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} [read $file]] {
    lappend model_cells $name
  }
  close $file
}

set lines [list "# clock port registers min_rise min_fall max_rise max_fall (ns)"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ports [get_full_name [get_property $clock sources]]
  if {[llength $ports] != 1} {
    error "clock $name has [llength $ports] source ports"
  }
  if {![get_property $clock is_propagated]} {
    lappend lines "$name $ports ideal"
    continue
  }

  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $model_cells} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    lappend lines "$name $ports none"
    continue
  }

  # Each edge is counted from its own time in the waveform.
  set edges [list rise [sta::time_sta_ui [lindex [$clock waveform] 0]] \
    fall [sta::time_sta_ui [lindex [$clock waveform] 1]]]
  set figures {}
  foreach {bound pick} {min tcl::mathfunc::min max tcl::mathfunc::max} {
    foreach {edge time} $edges {
      set values {}
      foreach pin $pins {
        lappend values [expr {[get_property $pin arrival_${bound}_$edge] - $time}]
      }
      set value [$pick {*}$values]
      # The top's registers see the clock over half a period after the port.
      if {$value < 0 || $value > [get_property $clock period]} {
        error "clock $name: $bound $edge arrival $value ns at the registers is outside one period"
      }
      lappend figures [format %.5f $value]
    }
  }
  lappend lines "$name $ports [llength $pins] [join $figures]"
}

set file [open $::env(HANDOFF_CLOCK_TREE) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
