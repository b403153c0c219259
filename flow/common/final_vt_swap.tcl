# ============================================================================
# final_vt_swap.tcl : timing fixes by threshold swaps on routed databases
# ============================================================================

# The LVT, RVT and SLVT flavours of a cell share one layout, so a swap
# changes no wire. The last setup and hold misses on the routed database are
# fixed by moving cells on their paths to a faster or a slower flavour,
# where the other check keeps its margin, without another detailed route. This session only chooses the
# swaps and writes them out: a DEF written after extraction in the same
# session lost nearly all its patch shapes (66,649 RECT lines to 214, run
# 041), so the final report applies the list (apply_vt_swaps.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set swap_spef $::env(RESULTS_DIR)/6_1_vt_swap.spef
write_spef $swap_spef
read_spef $swap_spef

set hold_target $::env(VT_SWAP_HOLD_PS)
set setup_keep  $::env(VT_SWAP_SETUP_PS)
set block       [ord::get_db_block]

# Flavours from fastest to slowest. Hooks are sourced inside a procedure,
# so the list is global.
set ::vt_flavours {SL L R}

proc slower_master {master_name} {
  set flavours $::vt_flavours
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavour]} {
    return ""
  }
  set index [lsearch $flavours $flavour]
  if {$index == [llength $flavours] - 1} {
    return ""
  }
  set name $stem[lindex $flavours [expr {$index + 1}]]
  return [expr {[[ord::get_db] findMaster $name] eq "NULL" ? "" : $name}]
}

proc faster_master {master_name} {
  set flavours $::vt_flavours
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavour]} {
    return ""
  }
  set index [lsearch $flavours $flavour]
  if {$index == 0} {
    return ""
  }
  set name $stem[lindex $flavours [expr {$index - 1}]]
  return [expr {[[ord::get_db] findMaster $name] eq "NULL" ? "" : $name}]
}

proc sequential_master {master_name} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master_name]
}

set swaps 0
set swap_list {}

# ----------------------------------------------------------------------------
# Setup swaps
# ----------------------------------------------------------------------------
# Each round takes the setup misses and, on each path, moves the cell with
# the largest delay one flavour faster, if hold at its output keeps its
# margin. The paths are read out before any swap, since a swap frees them.
set setup_target $::env(VT_SWAP_SETUP_TARGET_PS)
set hold_keep    $::env(VT_SWAP_HOLD_KEEP_PS)
report_worst_slack -max -digits 1
for {set round 0} {$round < 16} {incr round} {
  set misses {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -slack_max $setup_target] {
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
      set pin     [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne "" && $previous ne ""} {
        lappend stages [list [get_full_name $pin] [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $stages]
  }
  unset -nocomplain path point
  if {[llength $misses] == 0} {
    break
  }

  set swapped_round 0
  foreach miss $misses {
    lassign $miss endpoint slack stages
    set best ""
    set best_delay 0.0
    foreach stage $stages {
      lassign $stage pin_name delay
      if {$delay <= $best_delay} continue
      set pin [get_pins $pin_name]
      if {[get_property $pin slack_min] <= $hold_keep} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master_name [[$inst getMaster] getName]
      if {[sequential_master $master_name] || [faster_master $master_name] eq ""} continue
      set best $inst
      set best_delay $delay
    }
    if {$best eq ""} continue
    set from [[$best getMaster] getName]
    set to   [faster_master $from]
    puts [format "final_vt_swap: %s %s -> %s, setup %.1f ps at %s, stage %.1f ps" \
      [$best getName] $from $to $slack $endpoint $best_delay]
    $best swapMaster [[ord::get_db] findMaster $to]
    lappend swap_list [list [$best getName] $to]
    incr swaps
    incr swapped_round
  }
  if {$swapped_round == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Hold swaps
# ----------------------------------------------------------------------------
# Each round takes the worst hold endpoints and, on each path, swaps the
# cell with the most setup slack at its output, if that slack keeps the
# setup margin. Registers keep their flavour. The paths are read out before
# any swap, since a swap frees them.
report_worst_slack -min -digits 1
for {set round 0} {$round < 8} {incr round} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_target] {
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
        lappend outputs [get_full_name $pin]
      }
    }
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $outputs]
  }
  # path objects are freed by the first swap
  unset -nocomplain path point
  if {[llength $misses] == 0} {
    break
  }

  set swapped_round 0
  foreach miss $misses {
    lassign $miss endpoint slack outputs
    set best ""
    set best_setup $setup_keep
    foreach pin_name $outputs {
      set pin [get_pins $pin_name]
      set setup [get_property $pin slack_max]
      if {$setup <= $best_setup} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master_name [[$inst getMaster] getName]
      if {[sequential_master $master_name] || [slower_master $master_name] eq ""} continue
      set best $inst
      set best_setup $setup
    }
    if {$best eq ""} continue
    set from [[$best getMaster] getName]
    set to   [slower_master $from]
    puts [format "final_vt_swap: %s %s -> %s, hold %.1f ps at %s, setup %.1f ps" \
      [$best getName] $from $to $slack $endpoint $best_setup]
    $best swapMaster [[ord::get_db] findMaster $to]
    lappend swap_list [list [$best getName] $to]
    incr swaps
    incr swapped_round
  }
  if {$swapped_round == 0} {
    break
  }
}
puts "final_vt_swap: $swaps swaps"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

set channel [open $::env(RESULTS_DIR)/6_1_vt_swaps.txt w]
foreach swap $swap_list {
  puts $channel $swap
}
close $channel
