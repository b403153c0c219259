# ============================================================================
# pre_global_place.tcl : scan_en kept from the resizer until its tree
# ============================================================================

# The resizer stops on the 11,000 loads of scan_en (RSZ-2008). The net stays
# untouched, port buffer included, until scan_enable_tree.tcl has built its
# tree after global placement.
set_dont_touch [get_nets scan_en]


# Event counters
# The five counts land wherever their loads pull them, and the bits of one
# count segment ended up 400 um apart, -379.9 ps after the tree (run 029).
# Their flops and the held word are kept in a region at the centre of the
# spine, next to the register port's channel.
set block [ord::get_db_block]
if {[$block findRegion event_counters] eq "NULL"} {
  set left   [[$block findInst u_part1] getBBox]
  set right  [[$block findInst u_part2] getBBox]
  set bottom [[$block findInst u_part5] getBBox]
  set reach  [ord::microns_to_dbu 30.0]
  set inset  [ord::microns_to_dbu 3.0]
  set region [odb::dbRegion_create $block event_counters]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$left xMax] - $reach}] [expr {[$bottom yMax] + $inset}] \
    [expr {[$right xMin] + $reach}] [expr {[$left yMin] - $inset}]
  set group [odb::dbGroup_create $region event_counters]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match u_core_regs.g_counter* [$inst getName]] || [string match snapshot_word* [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  utl::info FLW 986 "Event counter region holds $members flops."
}
