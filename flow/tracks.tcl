# ------------------------------------------------------------------
# tracks.tcl: routing tracks on the cells' grid
# ------------------------------------------------------------------
# The kit's tracks miss the cell pins, so every thin layer takes the
# site width across and the Metal1 pitch upward.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# The power grid snaps its TopMetal1 straps to these tracks.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
