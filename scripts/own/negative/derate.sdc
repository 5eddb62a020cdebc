# Negative case of the timing and reset checks: data paths 20 times slower
# late and without delay early, so setup, recovery, hold and removal all fail
set_timing_derate -late -data -cell_delay -net_delay 20.0
set_timing_derate -early -data -cell_delay -net_delay 0.0
