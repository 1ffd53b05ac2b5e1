# ==============================================================================
# flat_timing_slow_hold.sed : hold margin of 900 ps on every clock
# ==============================================================================

s/^set_clock_uncertainty -hold .*/set_clock_uncertainty -hold 900 [all_clocks]/
