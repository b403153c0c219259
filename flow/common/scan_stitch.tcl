# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]

if {[llength [all_clocks]] != 1} {
  utl::error FLW 930 "Chains are stitched for one clock domain; found [llength [all_clocks]] clocks."
}

# Scan ports by chain index
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    set scan_input($chain) $bterm
    incr chain_count
  }
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    set scan_output($chain) $bterm
  }
}

# Placed centre of every scan flop
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]

# Orders flops in bands of band_height, alternating in x; up or down the die.
proc snake {flops band_height direction} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
  }
  set order {}
  set keys [lsort -integer [dict keys $bands]]
  if {$direction eq "down"} {
    set keys [lreverse $keys]
  }
  set east 1
  foreach key $keys {
    set band [lsort -integer -index 1 [dict get $bands $key]]
    if {!$east} {
      set band [lreverse $band]
    }
    lappend order {*}$band
    set east [expr {!$east}]
  }
  return $order
}

# Moves a port off its old driver (a tie or buffer from the RTL's constant)
# onto a buffer of its own fed from net, because the chain's last flop also
# drives logic.
proc drive_port {bterm net} {
  set block   [ord::get_db_block]
  set old_net [$bterm getNet]
  $bterm disconnect
  regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ stem
  set stem     [string trimright $stem _]
  set buffer   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${stem}_buffer]
  set port_net [odb::dbNet_create $block ${stem}_port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [expr {[$pin yMax] + [ord::microns_to_dbu 1.0]}]
  $buffer setPlacementStatus PLACED
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set next_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# The die is cut into one vertical slice per chain, west to east. Each chain
# climbs the west half of its slice and comes down the east half, so that both
# of its ends lie near the pins on the south edge.
set band_height [expr {[ord::microns_to_dbu 10.0]}]
set per_chain   [expr {int(ceil([llength $flops] / double($chain_count)))}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set slice [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half  [expr {[llength $slice] / 2}]
  set order [concat \
    [snake [lrange $slice 0 [expr {$half - 1}]] $band_height up] \
    [snake [lrange $slice $half end] $band_height down]]

  set net [$scan_input($chain) getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_${chain}_net"]
    $scan_input($chain) connect $net
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $net
    set shift_out [$inst findITerm QN]
    set net [$shift_out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_shift"]
      $shift_out connect $net
    }
  }
  drive_port $scan_output($chain) $net
  utl::info FLW 931 "Scan chain $chain: [llength $order] flops."
}
