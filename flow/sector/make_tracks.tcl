# ROUTING TRACKS
# Metal1 to Metal5 take the cells' own grid, 0.48 um in x (the site width)
# and 0.42 um in y (a ninth of the row height). The kit's default tracks
# miss that grid, which costs the router about a third of its time.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
# TopMetal1 takes the pitch of the kit's technology view, 3.28 um, the sum of
# its minimum width and spacing (1.64 um each). The platform's 2.28 um
# tracks cannot be used side by side: with Metal2 to Metal4 closed over the
# SRAMs, the third clean run's detailed route stood at 596 faults after
# nine passes, 465 of them TopMetal1 shorts and spacing over SRAM 0, where
# the global router had filled tracks 2.28 um apart.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
