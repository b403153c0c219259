# ============================================================================
# post_floorplan.tcl : scan flops and the compare budget
# ============================================================================

source $::env(COMMON_FLOW)/scan_swap.tcl

# The budget goes into the floorplan's SDC, which every later stage loads
source $::env(PART_FLOW)/eco1_budget.tcl
