# ============================================================================
# post_cts.tcl : top constraints again, timing repair
# ============================================================================

# Port budgets now count from the built tree
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# Partition clock pins against the top's flops
source /opt/signoff/sdc.tcl
puts [format "top flop mean arrival at SS: %.1f ps" [mean_clock_arrival core slow]]
foreach index {0 1 2 3 4 5 6 7} {
  set vertex [lindex [[get_pins u_part$index/clk_core] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  puts [format "u_part%d/clk_core arrival at SS: %.1f ps" $index [sta::time_sta_ui [$path arrival]]]
}

# Hold is left alone until the tree's skew is fixed. The flop arrivals
# spread over about 300 ps, and hold repair stopped at its buffer limit
# (RSZ-0060) after 14,549 buffers with -24.8 ns of hold slack left (run 024).
repair_timing_helper -setup
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
