# Taps

# Cut the rows around the macro halos and tap every row
# The macros stand 60 um or more from each other and from the core edges, so
# no row piece beside them is too short for a tap.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y
