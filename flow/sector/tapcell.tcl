# KEEP-OUTS
# Rows are cut around each SRAM by the macro halo, which keeps cells out of
# the pin channels and the gap between SRAM1 and SRAM2. The kit has no tap
# or end cap cells.
lassign $::env(MACRO_PLACE_HALO) keepout_x keepout_y
cut_rows -halo_width_x $keepout_x -halo_width_y $keepout_y
