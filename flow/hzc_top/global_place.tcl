# ============================================================================
# global_place.tcl : cell moves, scan_en tree, chains and checks
# ============================================================================

source $::env(TOP_FLOW)/move_off_partitions.tcl
source $::env(TOP_FLOW)/maxima_table.tcl
source $::env(TOP_FLOW)/gather_logic.tcl
source $::env(TOP_FLOW)/pull_outliers.tcl
source $::env(TOP_FLOW)/scan_enable_tree.tcl
source $::env(TOP_FLOW)/scan_stitch.tcl

# Port, timing and tree buffers come without supply connections
global_connect
estimate_parasitics -placement
source $::env(COMMON_FLOW)/check_placed.tcl
