# ============================================================================
# post_global_route.tcl : hold on port paths that repair leaves
# ============================================================================

# repair_timing leaves some port paths short of hold (RSZ-0064), such as
# rst_n to its pin register, whose clock arrives about 27 ps after the
# register that the port delays refer to (run 029). Each endpoint under 8 ps
# at the fast corner gets buffers in front of it, one RVT buffer per 10 ps
# missing or one SLVT buffer per 6 ps. From global route to sign-off the
# port paths lost about 7 ps of hold at FF and gained about 30 ps of setup
# at SS (request_data[3]: +0.3 to -6.8 ps, 34.4 to 65.8 ps, run 039).
estimate_parasitics -global_routing
global_route -start_incremental

# The paths are read out first, since inserting a buffer or timing another
# path frees them
set hold_target 8.0
set holds {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100 -slack_max $hold_target] {
  lappend holds [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
# An endpoint takes RVT buffers while its setup slack at SS keeps 50 ps for
# each, else faster SLVT buffers while it keeps 25 ps for each. rst_n to
# upd_credit had about 42 ps without its RVT buffer, which takes 46 ps at SS,
# and missed setup by 3.7 ps at sign-off (run 033). With RVT buffers alone,
# 73 of 74 endpoints got none and hold stayed at -4.9 ps (run 035). With
# 35 ps for each SLVT buffer, seven port endpoints got none and missed hold
# by up to 6.8 ps at sign-off (run 039).
set misses {}
foreach hold $holds {
  lassign $hold name slack
  set setup_path [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $name]] 0]
  set setup [expr {$setup_path eq "" ? 1e6 : [get_property $setup_path slack]}]
  lappend misses [list $name $slack $setup]
}

set index 0
foreach miss $misses {
  lassign $miss name slack setup
  set pin   [get_pins $name]
  set needed [expr {int(ceil(($hold_target - $slack) / 10.0))}]
  set cell BUFx2_ASAP7_75t_R
  set count [expr {min($needed, int($setup / 50.0))}]
  if {$count < $needed} {
    set cell BUFx2_ASAP7_75t_SL
    set count [expr {min(int(ceil(($hold_target - $slack) / 6.0)), int($setup / 25.0))}]
  }
  puts [format "post_global_route: hold %s %.1f ps, setup %.1f ps, %d of %s" $name $slack $setup $count $cell]
  for {set n 0} {$n < $count} {incr n} {
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name hold_port_$index -net_name hold_port_net_$index
    incr index
  }
}

detailed_placement
global_route -end_incremental -resistance_aware
estimate_parasitics -global_routing
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
