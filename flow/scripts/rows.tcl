# Rows around the macros

# Cut the rows under every macro and its keep-out, so that no cell is placed there.
set keepout $::env(DCF_MACRO_KEEPOUT_UM)
cut_rows -halo_width_x $keepout -halo_width_y $keepout -row_min_width 10
