# Rows
# Rows are cut under the macros and 10 um around them, the halo of their
# plain edges. The wider halo on their pin edges is a placement blockage.
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 20
