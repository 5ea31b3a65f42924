source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# NETS TO ROUTE AGAIN
# Every signal net whose name matches ECO_NET_PATTERN is replaced by a new
# net on the same pins while the global router watches, so that it gets
# guides and is routed again; spare cells are dont_touch, which is lifted
# for that moment. Taking a net off a pin and putting it back gave it no
# guides.
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [string match $::env(ECO_NET_PATTERN) [$net getName]] } {
    lappend nets $net
  }
}
global_route -start_incremental
set count 0
foreach net $nets {
  set name [$net getName]
  set iterms [$net getITerms]
  set held {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
  set fresh [odb::dbNet_create $block $name]
  foreach iterm $iterms {
    $iterm connect $fresh
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  incr count
}
utl::info FLW 959 "$count nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_nets.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_nets_drc.rpt \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
if { ![design_is_routed] } {
  utl::error FLW 915 "nets are still unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
