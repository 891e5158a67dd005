# ----------------------------------------------------------------------------
# tracks.tcl  Routing tracks on the cell grid
# ----------------------------------------------------------------------------

# The platform's tracks on Metal1 to Metal5 miss the sites (0.48 um) and the
# rows (3.78 um, nine tracks of 0.42 um), which slows detailed routing by
# about three times. Both directions of every layer follow the cell grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# TopMetal1 wires are 1.64 um wide with 1.64 um of spacing, so neighbouring
# tracks at the LEF's pitch of 2.28 um cannot both be used. With the
# self-test's routes over bank row 1, the top's detailed routing then spent
# its passes on TopMetal1 spacing (trial T22 grew from 48,000 to 269,000
# violations in its second pass). At a pitch of 3.28 um it fell from 46,000
# to 22,000 (trial T27).
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
