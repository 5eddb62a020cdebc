# Constraints of the partition's timing views
# write_timing_model counts a port's driving cell into every arc of the
# view, and the top adds its own driver again, so the views are written with
# the flow's constraints less set_driving_cell.
set ::clock_tree_built 1
rename ::set_driving_cell ::srx_views_set_driving_cell
proc ::set_driving_cell {args} {}
source $::env(SRX_SDC)
rename ::set_driving_cell {}
rename ::srx_views_set_driving_cell ::set_driving_cell
