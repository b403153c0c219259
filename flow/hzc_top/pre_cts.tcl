# ============================================================================
# pre_cts.tcl : top clock tree preparation
# ============================================================================

# Clock wires are estimated on M5, where the router puts them
set_wire_rc -clock -layer M5

source $::env(COMMON_FLOW)/legalizer_reach.tcl
source $::env(TOP_FLOW)/partition_clock.tcl
partition_clock_detach
channel_blockages_create 25.0
