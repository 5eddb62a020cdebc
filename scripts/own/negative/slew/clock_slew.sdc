# Negative case of the clock slew check: a limit that no clock pin meets
set_max_transition 0.001 -clock_path [all_clocks]
