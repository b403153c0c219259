# ============================================================================
# pre_final_report.tcl : top layer resistance and threshold swaps
# ============================================================================

source $::env(TOP_FLOW)/layer_rc.tcl
source $::env(COMMON_FLOW)/apply_vt_swaps.tcl
