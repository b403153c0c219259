# ============================================================================
# apply_vt_swaps.tcl : threshold swaps chosen on the routed database
# ============================================================================

# Each line of the list names an instance and its new master, in the order
# final_vt_swap.tcl chose them.
set block   [ord::get_db_block]
set channel [open $::env(RESULTS_DIR)/6_1_vt_swaps.txt]
set applied 0
foreach line [split [read $channel] "\n"] {
  if {[llength $line] != 2} continue
  lassign $line name master_name
  set inst   [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "apply_vt_swaps: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr applied
}
close $channel
puts "apply_vt_swaps: $applied swaps applied"
