# Placement rows

# Cut the rows under each macro and its 40 um halo
cut_rows -halo_width_x 40 -halo_width_y 40 -row_min_width 10
