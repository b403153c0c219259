# ============================================================================
# route_repair.tcl : last slew, hold and setup fixes after routing
# ============================================================================
# Reads the routed and filled partition and writes 5_route.odb. Only the
# nets of new cells are routed again. Setup is repaired by threshold swaps,
# which keep every footprint and so every wire.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(COMMON_FLOW)/legalizer_reach.tcl

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/5_4_repair.spef

# Extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc summary {label} {
  puts "route_repair: $label"
  report_checks -path_delay max -corner slow -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -corner fast -format end -group_path_count 5 -digits 1
  report_tns -digits 1
  report_check_types -max_slew -violators
}

extract $spef
summary "as routed"

remove_fillers
global_route -start_incremental
set touched {}
set new_cells {}

# ----------------------------------------------------------------------------
# SRAM clock trunk
# ----------------------------------------------------------------------------
# The trunk from the clock port to the five SRAM buffers is about 300 um of
# wire, and its far ends had 366 ps of slew against 320 ps at every corner
# (run 029). A buffer at the centre of the SRAM buffers splits it.
set trunk [$block findNet sram_clock_trunk]
set loads {}
foreach iterm [$trunk getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set sum_x 0
set sum_y 0
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set split_net [odb::dbNet_create $block sram_clock_split]
$split_net setSigType CLOCK
set split [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] sram_clock_split_buffer]
$split setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
$split setPlacementStatus PLACED
[$split findITerm A] connect $trunk
[$split findITerm Y] connect $split_net
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $split_net
}
lappend touched $trunk $split_net
lappend new_cells $split

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# repair_timing leaves the port paths, such as rst_n to its pin register
# (RSZ-0064). Each endpoint short of 3 ps at the fast corner gets buffers
# in front of it, one per 10 ps missing.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set hold_margin 3.0
set index 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100 -slack_max $hold_margin] {
  set pin   [get_property $path endpoint]
  set slack [get_property $path slack]
  set count [expr {int(ceil(($hold_margin - $slack) / 10.0))}]
  puts [format "route_repair: hold %s %.1f ps, %d buffers" [get_full_name $pin] $slack $count]
  for {set n 0} {$n < $count} {incr n} {
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -load_pins $pin \
      -buffer_name route_repair_hold_$index -net_name route_repair_hold_net_$index
    incr index
  }
}

# insert_buffer appends a number to the names given
foreach inst [$block getInsts] {
  if {![string match route_repair_hold_* [$inst getName]]} continue
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched $net
    }
  }
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Slew and setup by threshold swaps
# ----------------------------------------------------------------------------
proc slvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_[LR]$} $master_name _ASAP7_75t_SL twin]} {
    return ""
  }
  return [[ord::get_db] findMaster $twin]
}

# The driver of every other pin over the slew limit takes its SLVT twin.
set report $::env(RESULTS_DIR)/5_4_repair_slew.rpt
report_check_types -max_slew -violators > $report
set channel [open $report]
set swapped 0
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  if {[string match sram_clock_buffer_* $pin_name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {[llength $net] == 0} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set twin [slvt_twin [[$inst getMaster] getName]]
    if {$twin eq "" || $twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
  }
}
close $channel
puts "route_repair: $swapped slew drivers to SLVT"

# Every LVT or RVT cell on a failing path at SS takes its SLVT twin.
for {set round 0} {$round < 3} {incr round} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 50 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [$inst getSourceType] eq "TIMING" && [string match clkbuf* [$inst getName]]} continue
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin eq "" || $twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "route_repair: setup round $round, $swapped cells to SLVT"
  if {$swapped == 0} break
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract $spef
summary "repaired"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
