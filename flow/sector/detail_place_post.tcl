# The stage script reads the platform's wire values after the PRE hook, so
# the project's are read again (flow/common/layer_rc.tcl).
source $::env(LAYER_PARASITICS_FILE)

# SETUP REPAIR
# Buffers that repair adds join no band, and the legaliser keeps them out of
# every fence, so they are given to their bands before legalising again.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
source [file join $::env(SECTOR_FLOW_DIR) band_members.tcl]
detailed_placement
optimize_mirroring
utl::info FLW 960 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement

# PLACED TIMING
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
