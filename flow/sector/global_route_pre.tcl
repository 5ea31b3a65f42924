source [file join $::env(SECTOR_FLOW_DIR) antennas.tcl]

# ROUTING OVER THE SRAMS
# The SRAM's own obstructions on Metal2 to Metal4 are drawn shape by shape
# around its Metal4 supply pins, so the router may run wires through the
# gaps. After the antenna diodes of the second clean run, its incremental
# route spent over twenty passes on Metal4 shorts and spacing faults with
# those pins over SRAM 0. The floorplan counts only TopMetal1 across the
# macros, so Metal2 to Metal4 are closed over each body, 4 um clear of the
# pin edges.
set sram_blockages 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set clear [expr {4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach layer {Metal2 Metal3 Metal4} {
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [expr {[$box yMin] + $clear}] [$box xMax] [expr {[$box yMax] - $clear}]
    incr sram_blockages
  }
}
utl::info FLW 809 "$sram_blockages routing blockages over the SRAMs"

# LAYER ADJUSTMENTS AT GLOBAL ROUTE
# Placement keeps the floorplan's settings (fastroute.tcl); the router alone
# gets more tracks. With the tree, decap, hold buffers and diodes in place,
# band X ended 410 tracks short at 50 iterations with Metal2 at 0.45,
# Metal3 at 0.2, Metal5 at 0.08 and the rest as placed: vertically at both
# SRAM pin edges (Metal4 120, TopMetal1 73) and horizontally in its side
# margins (Metal5 181).
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.08
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.15

# CLOCK NETS WITHOUT NON-DEFAULT RULES
# The tree builder gives its upper nets a wide-spacing rule. Its delay chain
# ahead of the ungated branch runs straight over SRAM 0, where the router
# counted that rule as 300 tracks of a gcell with 2 and did not clear the
# overflow in 50 iterations. The rule is taken off every net, as the
# router then finds the two tracks it needs there.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 986 "non-default rule taken off $ndr_nets clock nets"

# FUNCTIONAL MODE FOR THE REPAIR
# The flow's repair after global routing works with scan_en and test_mode
# at 0, as the setup repair after the tree does (cts_post.tcl). Shift-mode
# hold was repaired after the tree.
set_case_analysis 0 [get_ports {scan_en test_mode}]
