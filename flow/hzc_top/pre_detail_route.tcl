# ============================================================================
# pre_detail_route.tcl : save the top's detailed route after every pass
# ============================================================================

# The top's detailed route outlasts a run on this machine. After every pass
# that leaves violations the router writes drt_iter<N>.odb under a chain
# folder, and make top-route-resume goes on from the newest snapshot.
if {[info exists ::env(DRT_SNAPSHOT_CHAIN)] && $::env(DRT_SNAPSHOT_CHAIN) ne ""} {
  set chain $::env(DRT_SNAPSHOT_CHAIN)
} else {
  set chain from_grt
}

set snapshot_dir $::env(RESULTS_DIR)/drt_snapshots/$chain
file mkdir $snapshot_dir
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $snapshot_dir
