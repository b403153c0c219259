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

  # Hold delay cells
  # The platform's dont-use list bars the HB delay cells along with every
  # other xp cell. Without them the tree step's hold repair on run 044
  # stalled at -82.3 ps (-5,353 ps in all) after 550 passes. With them it
  # took the same tree from -15,871 to -8,157 ps in 100 passes.
  if {"-setup" ni $args} {
    set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* \
                                    */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    unset_dont_use $delay_cells
    repair_timing_helper -hold
    set_dont_use $delay_cells
  }
}
