# rows and taps
# Rows are cut within the halo of every macro. The halo also clears the few microns left between
# the outer macro rows and the core edge, where a row would be too short to reach a tap.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo
