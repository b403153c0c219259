# ============================================================================
# global_route_once.tcl : top global routing in one pass, no repair
# ============================================================================

# The stock step repairs timing on global-route parasitics, and its
# incremental routes stopped twice on the top: on overflow (GRT-0116, run
# 034), and with no overflow at all on a heap underflow in 3D maze routing
# during repair_design (GRT-0183, run 036). This step routes once, with any
# overflow kept so that a congested top can still be detail-routed, and
# without timing repair after it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(FASTROUTE_TCL)

set resistance_aware {}
if {$::env(ENABLE_RESISTANCE_AWARE)} {
  set resistance_aware -resistance_aware
}

pin_access
global_route -allow_congestion -congestion_iterations 30 -verbose {*}$resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
