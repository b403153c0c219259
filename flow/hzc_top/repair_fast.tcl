# ============================================================================
# repair_fast.tcl : setup repair without reconvergence removal
# ============================================================================

# Once clocks are propagated, clock reconvergence pessimism removal keeps a
# clock path for every register (45,322 clock records and 17.9 M path tags
# on run 043, against 18 and 1.6 M without it), and each setup repair move
# then took about 40 s. Setup is repaired with the removal off and the clock
# paths underated, which times the common clock path as the removal would
# but leaves out the 5% below the common point, so the setup margin grows by
# SETUP_CLOCK_SPREAD_PS. Hold is repaired with both in force. Without them
# hold read up to 15 ps worse on shared branches (early and late slews
# differ from the clock port on) and up to 57 ps better on split ones, so
# 6,552 endpoints fell under the 6 ps margin against 892, and a repair to
# that timing would have left 523 of the 605 true misses.
proc repair_timing_fast {args} {
  if {"-hold" ni $args} {
    sta::set_crpr_enabled 0
    foreach kind {cell_delay net_delay} {
      set_timing_derate -clock -early 1.0 -$kind
      set_timing_derate -clock -late  1.0 -$kind
    }
    set margin $::env(SETUP_SLACK_MARGIN)
    set ::env(SETUP_SLACK_MARGIN) [expr {$margin + $::env(SETUP_CLOCK_SPREAD_PS)}]

    repair_timing_helper -setup

    set ::env(SETUP_SLACK_MARGIN) $margin
    foreach kind {cell_delay net_delay} {
      set_timing_derate -clock -early 0.95 -$kind
      set_timing_derate -clock -late  1.05 -$kind
    }
    sta::set_crpr_enabled 1
  }

  if {"-setup" ni $args} {
    repair_timing_helper -hold
  }
}
