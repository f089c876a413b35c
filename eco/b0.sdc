# B0 stepping, read after the functional or shift constraints of A0
# Test-chip correlation raised the hold uncertainty and tightened the data-net transition limit.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
