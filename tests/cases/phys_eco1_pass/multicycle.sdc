# ============================================================================
# multicycle.sdc : two-cycle capture at the merge registers
# ============================================================================

set_multicycle_path -setup 2 -to [get_cells -regexp {merged\[[0-9]+\]\$_DFF_P_}]
set_multicycle_path -setup 2 -to [get_cells -regexp {u_merge\.lower_fields\[[0-9]+\].*}]
