set block [ord::get_db_block]

# Cells of a module that synthesis keeps carry its path before their own
# name (u_xing.u_read_address/rebuffer13598), so the name is matched after
# its last divider.
proc rebuffer_cell { inst } {
  return [string match rebuffer* [lindex [split [$inst getName] /] end]]
}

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
  if { ![rebuffer_cell $inst] } {
    continue
  }
  set load [single_load $inst]
  if { $load ne "" && [rebuffer_cell $load] } {
    dict set next $inst $load
    dict set has_previous $load 1
  }
}

set chain_cells {}
set chains 0
set removed 0
dict for {inst load} $next {
  if { [dict exists $has_previous $inst] } {
    continue
  }
  set chain [list $inst]
  while { [dict exists $next [lindex $chain end]] } {
    lappend chain [dict get $next [lindex $chain end]]
  }
  set out_net [[[lindex $chain end] findITerm X] getNet]
  if { [llength $chain] >= 4 && $out_net ne "NULL" && [llength [$out_net getBTerms]] == 0 } {
    incr chains
    lappend chain_cells $chain
  }
}

# Each chain is taken out by hand: the last cell's loads move to the first
# cell's input net, and the cells and their output nets are destroyed. This
# also serves inside an incremental global route, where remove_buffers
# stops (GRT-0703), and it cannot strip other buffers as remove_buffers
# does on an empty or unmatched argument.
foreach chain $chain_cells {
  set in_net [[[lindex $chain 0] findITerm A] getNet]
  set last [lindex $chain end]
  foreach iterm [[[$last findITerm X] getNet] getITerms] {
    if { [$iterm getInst] ne $last } {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  foreach cell $chain {
    set out_net [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out_net
    incr removed
  }
}
utl::info FLW 940 "$removed rebuffer cells removed from $chains chains"
