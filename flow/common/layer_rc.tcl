source $::env(PLATFORM_DIR)/setRC.tcl

# UPPER LAYERS
# The platform's values were fitted on small designs and give TopMetal1 none.
# Against sign-off's extraction of the routed sector, global-route estimates
# read long nets 1.3 to 1.6 times short, so repair left them under-driven.
# Capacitance is raised most on the layers that carry them; TopMetal1 takes
# the kit's LEF values (run record "Wire parasitics of the flow's estimates").
foreach {layer resistance capacitance factor} {
  Metal2    2.53519E-03 1.69121E-04 1.12
  Metal3    1.54329E-03 1.82832E-04 1.2
  Metal4    6.31424E-04 1.66454E-04 1.5
  Metal5    6.84051E-04 8.57431E-05 1.8
  TopMetal1 1.28E-05    1.1E-04     1.12
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$factor * $capacitance}]
}
