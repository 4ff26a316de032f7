
# NEXT STEPPING
# The next stepping's rules raise hold uncertainty and tighten the
# transition limit. They follow the level's own constraints.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
