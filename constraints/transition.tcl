# Transition limits

set_max_transition 1.0 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]
