# ============================================================================
# repair_fast.tcl : timing repair without clock path derates
# ============================================================================

# Once clocks are propagated, clock reconvergence pessimism removal keeps a
# clock path for every register (45,322 clock records and 17.9 M path tags
# on run 043, against 18 and 1.6 M without it), and each repair move then
# took about 40 s. The repair runs with the removal off and the clock paths
# underated, which times the common clock path as the removal would. The
# 5% on the branches below the common point is left to the margins.
proc repair_timing_fast {args} {
  sta::set_crpr_enabled 0
  foreach kind {cell_delay net_delay} {
    set_timing_derate -clock -early 1.0 -$kind
    set_timing_derate -clock -late  1.0 -$kind
  }

  repair_timing_helper {*}$args

  foreach kind {cell_delay net_delay} {
    set_timing_derate -clock -early 0.95 -$kind
    set_timing_derate -clock -late  1.05 -$kind
  }
  sta::set_crpr_enabled 1
}
