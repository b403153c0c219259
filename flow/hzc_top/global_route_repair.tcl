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

# Clock-pin slew
# Sign-off limits clock-pin slew to 60 ps at TT. The drivers of register
# clock pins over the slow-corner limit here are sized up one step within
# their family (run 038: 12 regclk pins at 112 ps, TT). Slews read in ps.
proc larger_master {master_name} {
  if {![regexp {^(BUF|INV|ICG)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master_name -> family size suffix vt]} {
    return ""
  }
  set best ""
  set best_size 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${family}x(\\d+)(f?)_ASAP7_75t_${vt}$" [$master getName] -> other_size]} {
        if {$other_size > $size && $other_size < $best_size} {
          set best [$master getName]
          set best_size $other_size
        }
      }
    }
  }
  return $best
}

set clock_drivers [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $::env(GRT_CLOCK_SLEW_SLOW_PS)} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict lappend clock_drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] $slew
  }
}
set block [ord::get_db_block]
dict for {name slews} $clock_drivers {
  set master_name [[[$block findInst $name] getMaster] getName]
  set bigger [larger_master $master_name]
  puts [format "global_route_repair: clock driver %s %s, sink slew %.1f ps, to %s" \
    $name $master_name [tcl::mathfunc::max {*}$slews] [expr {$bigger eq "" ? "none" : $bigger}]]
  if {$bigger ne ""} {
    replace_cell $name $bigger
  }
}

# Clock leaf split
# The register clock's 207 flops lie along 200 um of the spine, and the tree
# builder left leaf nets that span it behind one BUFx16f (run 042: 124 ps of
# clock slew at TT, where sizing had nothing larger to give). Sinks still
# over the limit are grouped in 30 um squares, and each group more than
# 20 um from its driver gets a buffer of its own at its centre.
set split_nets [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $::env(GRT_CLOCK_SLEW_SLOW_PS)} continue
  dict set split_nets [get_full_name [get_nets -of_objects $pin]] 1
}

# insert_buffer stops on parasitics read from a SPEF once sizing has
# changed the netlist (EST-0104, run 052), so the split works on placement
# estimates.
estimate_parasitics -placement
set block      [ord::get_db_block]
set group_dbu  [ord::microns_to_dbu 30.0]
set near_dbu   [ord::microns_to_dbu 20.0]
set split_count 0
foreach net_name [dict keys $split_nets] {
  set net [$block findNet $net_name]
  set driver_x ""
  set groups [dict create]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver_x $x
      set driver_y $y
      continue
    }
    set key [expr {$x / $group_dbu}],[expr {$y / $group_dbu}]
    dict lappend groups $key [list [$iterm getInst] [$iterm getMTerm] $x $y]
  }
  if {$driver_x eq ""} continue
  dict for {key sinks} $groups {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach sink $sinks {
      lassign $sink inst mterm x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [get_pins [$inst getName]/[$mterm getName]]
    }
    set center_x [expr {$sum_x / [llength $sinks]}]
    set center_y [expr {$sum_y / [llength $sinks]}]
    if {abs($center_x - $driver_x) + abs($center_y - $driver_y) <= $near_dbu} continue
    incr split_count
    insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell BUFx8_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $center_x] [ord::dbu_to_microns $center_y]] \
      -buffer_name clock_split_$split_count -net_name clock_split_net_$split_count
  }
}
puts "global_route_repair: $split_count clock leaf buffers on [dict size $split_nets] nets"

# Estimating again clears the record of changed nets before the repair
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner ${spef_stem}_$corner.spef
}

# The SDC holds test_mode at 0, so the repair took the net as a constant
# and left the port driving 108 fF over 500 um (858 ps of slew at sign-off,
# run 042). The case is lifted for the slew repair alone.
unset_case_analysis [get_ports test_mode]
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
source $::env(TOP_FLOW)/repair_fast.tcl
repair_timing_fast -setup
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
repair_timing_fast -hold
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
