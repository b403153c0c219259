# ============================================================================
# pre_global_route.tcl : top global routing preparation
# ============================================================================

source $::env(COMMON_FLOW)/legalizer_reach.tcl

# Setup only, as after the tree
if {[info commands ::repair_timing_helper_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_stock -setup {*}$args
  }
}
