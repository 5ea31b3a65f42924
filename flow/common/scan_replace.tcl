# SCAN FLOPS
# Flops take their scan twins here, ahead of the power grid, because on this
# kit scan_replace crashes once the grid is in the database. The chains are
# stitched by scan_stitch.tcl after global placement.
set_dft_config -max_length 500 -clock_mixing no_mix
scan_replace
