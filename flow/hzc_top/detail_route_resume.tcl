# ============================================================================
# detail_route_resume.tcl : resume the top's detailed route from a snapshot
# ============================================================================

# The flow's own detail_route.tcl then runs as usual. Its load_design returns
# at once because a design is loaded, and the router keeps the snapshot's
# wires (its first three passes route only nets without wires).
source $::env(SCRIPTS_DIR)/load.tcl

set snapshot $::env(DRT_RESUME_FROM)
if {![file exists $::env(RESULTS_DIR)/$snapshot]} {
  error "detail_route_resume: no snapshot $::env(RESULTS_DIR)/$snapshot"
}
puts "detail_route_resume: continuing from $snapshot"
load_design $snapshot 5_1_grt.sdc

source $::env(SCRIPTS_DIR)/detail_route.tcl
