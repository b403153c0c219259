# ============================================================================
# pre_global_place.tcl : scan_en kept from the resizer until its tree
# ============================================================================

# The resizer stops on the 11,000 loads of scan_en (RSZ-2008). The net stays
# untouched, port buffer included, until scan_enable_tree.tcl has built its
# tree after global placement.
set_dont_touch [get_nets scan_en]
