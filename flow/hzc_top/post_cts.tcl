# ============================================================================
# post_cts.tcl : partition clock pins, constraints again, timing repair
# ============================================================================

channel_blockages_remove

# Gated branches and partition clock pins
# The partitions' flops are lined up with the top's mean at the slow corner,
# from the clock tree path arcs of the slow view.
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set slow_insertion [view_insertion_ps $::env(PART_VIEWS)/hzc_part_slow.lib]
set fast_insertion [view_insertion_ps $::env(PART_VIEWS)/hzc_part_fast.lib]
tree_root_delay BUFx12f_ASAP7_75t_L 2
clock_feeds_balance $slow_insertion slow 16 25.0 {prim_* res_* upd*} 15.0 8 BUFx12f_ASAP7_75t_L

# Port budgets now count from the built tree
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# The feeds moved cells and loaded tree nets, so slew and load come first
repair_design_helper
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb
source $::env(TOP_FLOW)/repair_fast.tcl
repair_timing_fast
detailed_placement
check_placement -verbose

# Tree as repaired
estimate_parasitics -placement
clock_feeds_report $slow_insertion slow
clock_feeds_report $fast_insertion fast
report_worst_slack -max
report_worst_slack -min
report_clock_skew
