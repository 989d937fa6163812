# tracks on the site grid (0.48 um) and the row grid (3.78 um = 9 x 0.42 um)
# Only Metal1 to Metal5 get tracks: TopMetal1 carries the supply straps alone
# and TopMetal2 belongs to the chip.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
