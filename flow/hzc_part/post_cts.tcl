# ============================================================================
# post_cts.tcl : SRAM clock branch, constraints again, timing repair
# ============================================================================

# SRAM clock branch
# The fakeram inputs need 50 ps of hold at every corner. Clocking the SRAMs
# early pays for it out of the short address and write-data paths instead of
# with hold buffers, and the read paths gain the same time.
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
sram_clock_attach BUFx12f_ASAP7_75t_L slow

# Port budgets now count from the built tree
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
source $::env(PART_FLOW)/eco1_budget.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_clock_skew
