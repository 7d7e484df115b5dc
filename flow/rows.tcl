# Rows give way to the macros and their halos. A side flush with the core
# edge has no rows beyond it, so its halo costs nothing.

cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
