# ============================================================================
# pre_global_route.tcl : top global routing preparation
# ============================================================================

source $::env(COMMON_FLOW)/legalizer_reach.tcl

# Short clock nets without the tree's wide rule
# The tree builder gives its root nets double width and spacing. On a clock
# gate's root net with four buffers inside 5 um, global routing counted 200
# tracks of demand in one cell and spent every extra iteration there (909 of
# 1,003 overflow, run 033). Nets that span under 50 um keep default rules.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {$span < [ord::microns_to_dbu 50.0]} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 989 "Default rules on $cleared short clock nets."
