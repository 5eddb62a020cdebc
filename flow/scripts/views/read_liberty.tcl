# A timing model read back, with its cell and pins counted
# Environment: VIEW_LIB, VIEW_DESIGN.

read_liberty $::env(VIEW_LIB)
set cell [get_lib_cells */$::env(VIEW_DESIGN)]
puts "VIEW liberty [get_full_name $cell] [llength [get_lib_pins -of_objects $cell]]"
puts "VIEW done"
