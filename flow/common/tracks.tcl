# the kit's rows are 9 tracks of 0.42 um high and its sites 0.48 um wide, so every layer gets that grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
