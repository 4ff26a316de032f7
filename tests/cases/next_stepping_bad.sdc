# Refusal case of make check-revision-config: the base hold uncertainty, the
# base transition limit, and a line that the check does not read.
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition 120 [current_design]
set_clock_uncertainty -setup 30 [all_clocks]
