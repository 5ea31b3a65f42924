# SCAN CHAINS
# The top's own flops form seven clk chains on scan_in[34:28] and one
# ring_clk chain on scan_in[35]. Sector K's chains are its own and pass
# straight through on scan_in[7K+6:7K].
set ::scan_chain_bits {clk {28 29 30 31 32 33 34} ring_clk {35}}
source $::env(SCAN_STITCH_TCL)

# SPARES
source [file join $::env(COMMON_FLOW_DIR) spares.tcl]
source [file join [file dirname $::env(POST_GLOBAL_PLACE_TCL)] spare_ties.tcl]
