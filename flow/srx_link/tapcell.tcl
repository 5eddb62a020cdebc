# Rows of srx_link
# The kit has no tap or end cap cells. Rows are cut along the SRAMs' halos,
# 40 um on their pin edges and 10 um on the sides that face the spines.
cut_rows -halo_width_x 10.0 -halo_width_y 40.0
