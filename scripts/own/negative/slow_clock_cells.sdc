# Negative case of the clock tree check: clock cells 3 times slower late,
# so insertion and skew grow past the targets
set_timing_derate -late -clock -cell_delay 3.0
