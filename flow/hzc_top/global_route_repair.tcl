# ============================================================================
# global_route_repair.tcl : top global route, repair, global route again
# ============================================================================

# The stock step repairs on global-route parasitics through the router's
# incremental mode, which stopped the top twice: on overflow (GRT-0116, run
# 034) and on a heap underflow in 3D maze routing during repair_design
# (GRT-0183, run 036). Without repair after global routing, the routed top
# missed setup by 169.0 ps and the slew limit on 545 pins (run 038). Here
# the repair reads the routed estimates from a SPEF, estimates the nets it
# changes from placement, and the whole top is routed again afterwards.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(FASTROUTE_TCL)

set resistance_aware {}
if {$::env(ENABLE_RESISTANCE_AWARE)} {
  set resistance_aware -resistance_aware
}

# ----------------------------------------------------------------------------
# First global route
# ----------------------------------------------------------------------------
pin_access
global_route -allow_congestion -congestion_iterations 30 -verbose {*}$resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_first.rpt

set spef_stem $::env(RESULTS_DIR)/5_1_grt_first
estimate_parasitics -global_routing -spef_file $spef_stem.spef
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The estimator writes one SPEF a corner, as STEM_CORNER.spef.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner ${spef_stem}_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Second global route
# ----------------------------------------------------------------------------
global_route -allow_congestion -congestion_iterations 30 -verbose {*}$resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
puts "global_route_repair: [sta::max_slew_violation_count] slew violations"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
