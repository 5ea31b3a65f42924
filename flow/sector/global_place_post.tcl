# SCAN CHAINS
# Seven chains on clk, scan_in[6:0] to scan_out[6:0], as the RTL declares.
set ::scan_chain_bits {clk {0 1 2 3 4 5 6}}
source $::env(SCAN_STITCH_TCL)

# SPARES
source [file join $::env(COMMON_FLOW_DIR) spares.tcl]

# PLACEMENT CHECKS
source [file join $::env(SECTOR_FLOW_DIR) checks.tcl]
