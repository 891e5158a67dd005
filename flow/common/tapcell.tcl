# ----------------------------------------------------------------------------
# tapcell.tcl  Row cutting around macros
# ----------------------------------------------------------------------------

# The kit has no tap or end cap cells, so rows are only cut. The halo is the
# keep-out around every macro.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
