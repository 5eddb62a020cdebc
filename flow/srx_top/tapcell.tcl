# Rows under the partitions
# The kit has no tap or end cap cells, so only the rows under the partitions
# are cut away.
cut_rows -halo_width_x 2.4 -halo_width_y 3.78
