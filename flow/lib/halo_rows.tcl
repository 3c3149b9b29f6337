# Rows outside the macro halos

# Remove the rows inside each macro's halo, so that no cell is placed there
cut_rows -halo_width_x $::env(FEC_HALO) -halo_width_y $::env(FEC_HALO)
