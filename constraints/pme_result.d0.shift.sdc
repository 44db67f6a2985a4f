# Result partition D0 constraints, scan shift mode

# Read A0's shift constraints, whose rate and budgets D0 keeps
source constraints/pme_result.shift.sdc

# D0 margins
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
