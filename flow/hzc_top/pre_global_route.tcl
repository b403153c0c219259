# ============================================================================
# pre_global_route.tcl : top global routing preparation
# ============================================================================

source $::env(COMMON_FLOW)/legalizer_reach.tcl
