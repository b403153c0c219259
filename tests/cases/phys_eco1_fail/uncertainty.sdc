# ============================================================================
# uncertainty.sdc : setup uncertainty that uses up the ECO reserve
# ============================================================================

set_clock_uncertainty -setup 400 [get_clocks core]
