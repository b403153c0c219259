# ============================================================================
# eco1_budget.tcl : shorter cycle on the field compares
# ============================================================================

# ECO 1 will gate each field's write select with below[f], and the
# specification keeps 150 ps at SS for that gate. The sign-off constraints
# cannot state it, so the paths through the compares are repaired to a cycle
# of 600 ps here, which puts below[f] about 780 ps after the edge against
# select requirements near 1,050 ps and an 85 ps gate. The views and sign-off
# read the project SDC alone.
set eco1_compares [get_nets -regexp {u_merge\.below\[[0-9]+\]}]
if {[llength $eco1_compares] != 16} {
  error "eco1_budget: found [llength $eco1_compares] field compare nets instead of 16"
}
set_max_delay 600 -through $eco1_compares
