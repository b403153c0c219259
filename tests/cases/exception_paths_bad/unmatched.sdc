# ============================================================================
# unmatched.sdc : an exception through a port that reaches no regclk register
# ============================================================================

# prim_valid feeds core registers only, so this matches no path.
set_max_delay 900 -ignore_clock_latency -from [get_clocks core] -through [get_ports prim_valid] -to [get_clocks regclk]
