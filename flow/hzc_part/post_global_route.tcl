# ============================================================================
# post_global_route.tcl : hold on port paths that repair leaves
# ============================================================================

# repair_timing leaves some port paths short of hold (RSZ-0064), such as
# rst_n to its pin register, whose clock arrives about 27 ps after the
# register that the port delays refer to (run 029). Each endpoint under 3 ps
# at the fast corner gets one buffer in front of it per 10 ps missing.
estimate_parasitics -global_routing
global_route -start_incremental

# The paths are read out first, since inserting a buffer frees them
# An endpoint takes buffers only while its setup slack at SS keeps 60 ps per
# buffer. rst_n to upd_credit had about 42 ps without its buffer, which takes
# 46 ps at SS, and missed setup by 3.7 ps at sign-off (run 033).
set misses {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100 -slack_max 3.0] {
  set endpoint [get_property $path endpoint]
  set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0] slack]
  lappend misses [list [get_full_name $endpoint] [get_property $path slack] $setup]
}

set index 0
foreach miss $misses {
  lassign $miss name slack setup
  set pin   [get_pins $name]
  set count [expr {min(int(ceil((3.0 - $slack) / 10.0)), int($setup / 60.0))}]
  puts [format "post_global_route: hold %s %.1f ps, setup %.1f ps, %d buffers" $name $slack $setup $count]
  for {set n 0} {$n < $count} {incr n} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name hold_port_$index -net_name hold_port_net_$index
    incr index
  }
}

detailed_placement
global_route -end_incremental -resistance_aware
estimate_parasitics -global_routing
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
