set block [ord::get_db_block]

proc single_load { inst } {
  set net [[$inst findITerm X] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] != 1 || [llength [$net getBTerms]] > 0 } {
    return ""
  }
  return [lindex $loads 0]
}

set next [dict create]
set has_previous [dict create]
foreach inst [$block getInsts] {
  if { ![string match rebuffer* [$inst getName]] } {
    continue
  }
  set load [single_load $inst]
  if { $load ne "" && [string match rebuffer* [$load getName]] } {
    dict set next $inst $load
    dict set has_previous $load 1
  }
}

set chain_cells {}
set chains 0
dict for {inst load} $next {
  if { [dict exists $has_previous $inst] } {
    continue
  }
  set chain [list $inst]
  while { [dict exists $next [lindex $chain end]] } {
    lappend chain [dict get $next [lindex $chain end]]
  }
  if { [llength $chain] >= 4 } {
    incr chains
    foreach cell $chain {
      lappend chain_cells [$cell getName]
    }
  }
}

# remove_buffers with no argument strips every buffer, the clock tree too.
if { [llength $chain_cells] > 0 } {
  remove_buffers {*}$chain_cells
}
utl::info FLW 940 "[llength $chain_cells] rebuffer cells removed from $chains chains"
