# Deliberately bad input for the flat timing check: the top's functional
# constraints with 100 ps of hold uncertainty, which no path across the
# hierarchy meets. The check must fail on hold slack.
source constraints/rob_top.func.sdc
set_clock_uncertainty -hold 100 [all_clocks]
