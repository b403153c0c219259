# ============================================================================
# scan_stitch.tcl : top chains through the partitions, by location
# ============================================================================

# Chains 0 to 15 shift on core and pass chain c of partition p for chain
# 2p + c. Chain 16 holds the regclk flops.
set block [ord::get_db_block]

# Clock port behind a clock pin, through gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Placed centre of an instance
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Snake order in 10 um bands of height
proc snake_order {flops} {
  set band [ord::microns_to_dbu 10.0]
  set rows [dict create]
  foreach flop $flops {
    lassign [centre $flop] fx fy
    dict lappend rows [expr {$fy / $band}] [list $flop $fx]
  }
  set order {}
  set east 1
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}[lmap item $row {lindex $item 0}]
    set east [expr {!$east}]
  }
  return $order
}

# Chain order ending near (x, y). Flops behind one clock net are kept
# together, because the tree clocks different gated branches up to about
# 40 ps apart, and a shift hop between them then needs hold buffers. With
# flops in plain location order, hold repair after the tree inserted 14,453
# buffers, mostly on shift paths (run 029). The groups follow each other in
# snake order of their centres.
proc chain_order {flops x y} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set band [ord::microns_to_dbu 10.0]
  set keyed {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [centre $flop] fx fy
      incr sum_x $fx
      incr sum_y $fy
    }
    set cx [expr {$sum_x / [llength $members]}]
    set row [expr {$sum_y / [llength $members] / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$cx : $cx}] $members]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[snake_order [lindex $entry 2]]
  }

  lassign [centre [lindex $order 0]] x0 y0
  lassign [centre [lindex $order end]] x1 y1
  if {abs($x0 - $x) + abs($y0 - $y) < abs($x1 - $x) + abs($y1 - $y)} {
    set order [lreverse $order]
  }
  return $order
}

# Joins flops SI to QN in order, starting from net; returns the last net.
proc link_flops {flops net} {
  set block [ord::get_db_block]
  foreach flop $flops {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $net
    set shift_out [$flop findITerm QN]
    set net [$shift_out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_shift"]
      $shift_out connect $net
    }
  }
  return $net
}

# Net behind an input port, past its port buffer if it has one
proc port_input_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered [[[$iterm getInst] findITerm Y] getNet]
      if {$buffered ne "NULL"} {
        return $buffered
      }
    }
  }
  return $net
}

# Removes the buffers that led a net to a pin which it no longer reaches,
# back to the first net that still has a load, port buffer kept. Before
# stitching, the port drove the partition pin through a chain of repeaters
# across the die, and a chain head left on that chain took the whole detour
# (run 016).
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set next_net [[$driver findITerm A] getNet]
    if {[llength [$next_net getBTerms]] > 0} {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next_net
  }
}

# Puts the port buffer that drives net beside its port. It was placed next
# to the partition pin that the port fed before stitching.
proc place_port_buffer {net name} {
  set pin [[[ord::get_db_block] findBTerm $name] getBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setLocation [expr {[$pin xMax] + [ord::microns_to_dbu 2.0]}] [$pin yMin]
    }
  }
}

# Moves a port onto a buffer of its own fed from net, because the chain's
# last flop also drives logic, and removes the cells that drove the port
# before (its tie and port buffer) once they drive nothing else.
proc drive_port {name net} {
  set block   [ord::get_db_block]
  set bterm   [$block findBTerm $name]
  set old_net [$bterm getNet]
  $bterm disconnect
  regsub -all {[^A-Za-z0-9]+} $name _ stem
  set stem     [string trimright $stem _]
  set buffer   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${stem}_buffer]
  set port_net [odb::dbNet_create $block ${stem}_port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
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
# Scan flops by clock
# ----------------------------------------------------------------------------
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port [$inst findITerm CLK]] {
    clk_core { lappend core_flops $inst }
    clk_reg  { lappend register_flops $inst }
    default  { utl::error FLW 990 "Scan flop [$inst getName] has no clock port behind it." }
  }
}

# Nearest free flop to each point, in order; taken flops are marked in free.
proc take_nearest {points free_name} {
  upvar 1 $free_name free
  set taken {}
  foreach point $points {
    lassign $point px py
    set best ""
    set best_distance 0
    dict for {flop location} $free {
      lassign $location fx fy
      set distance [expr {abs($fx - $px) + abs($fy - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      lappend taken $best
      dict unset free $best
    }
  }
  return $taken
}

# Points every 60 um along the west end zone, then along the spine to x
proc corridor {port_y zone_x spine_y x} {
  set step   [ord::microns_to_dbu 60.0]
  set points {}
  set length [expr {abs($spine_y - $port_y) + abs($x - $zone_x)}]
  for {set along [expr {$step / 2}]} {$along < $length} {incr along $step} {
    set rise [expr {abs($spine_y - $port_y)}]
    if {$along < $rise} {
      set y [expr {$port_y + ($spine_y > $port_y ? $along : -$along)}]
      lappend points [list $zone_x $y]
    } else {
      lappend points [list [expr {$zone_x + $along - $rise}] $spine_y]
    }
  }
  return $points
}

# ----------------------------------------------------------------------------
# Core chains
# ----------------------------------------------------------------------------
# Each chain leaves its scan_in pin, runs through a few flops along the west
# end zone and the spine to its partition, through a share of the flops
# around that partition, through the partition's chain, and back along the
# spine to its scan_out pin. No hop is then longer than about 60 um outside
# the partition's own area, whatever partition the chain serves.
set free [dict create]
foreach flop $core_flops {
  dict set free $flop [centre $flop]
}
set core    [$block getCoreArea]
set zone_x  [expr {[$core xMin] + [ord::microns_to_dbu 12.0]}]
set spine_y [expr {([[[$block findInst u_part4] getBBox] yMax] + [[[$block findInst u_part0] getBBox] yMin]) / 2}]
set target  [expr {int(ceil([llength $core_flops] / 16.0))}]

for {set chain 0} {$chain < 16} {incr chain} {
  set partition [$block findInst u_part[expr {$chain / 2}]]
  set entry_box [[$partition findITerm "scan_in\[[expr {$chain % 2}]\]"] getBBox]
  set exit_box  [[$partition findITerm "scan_out\[[expr {$chain % 2}]\]"] getBBox]
  set in_y  [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]
  set out_y [[[$block findBTerm "scan_out\[$chain\]"] getBBox] yMin]
  dict set outward $chain [take_nearest [corridor $in_y $zone_x $spine_y [$entry_box xMin]] free]
  dict set homeward $chain [lreverse [take_nearest [corridor $out_y $zone_x $spine_y [$exit_box xMin]] free]]
}

# The flops left over go to the chains by column band, west to east, and
# within a band by height, north partition first, so that every chain ends
# up with the same number of flops.
set rest [lsort -command {apply {{a b} {
  expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
}}} [dict keys $free]]
set lengths {}
set start 0

for {set column 0} {$column < 4} {incr column} {
  set chains [list [expr {2 * $column}] [expr {2 * $column + 1}] \
                   [expr {2 * $column + 8}] [expr {2 * $column + 9}]]
  set quotas {}
  foreach chain $chains {
    lappend quotas [expr {max(0, $target - [llength [dict get $outward $chain]] \
                                         - [llength [dict get $homeward $chain]])}]
  }
  set size [tcl::mathop::+ {*}$quotas]
  if {$column == 3} {
    set size [expr {[llength $rest] - $start}]
  }
  set band [lrange $rest $start [expr {$start + $size - 1}]]
  set band [lsort -command {apply {{a b} {
    expr {[lindex [centre $b] 1] - [lindex [centre $a] 1]}
  }}} $band]
  incr start $size

  set offset 0
  foreach chain $chains quota $quotas {
    if {$chain == [lindex $chains end]} {
      set quota [expr {[llength $band] - $offset}]
    }
    set part_chain [expr {$chain % 2}]
    set partition  [$block findInst u_part[expr {$chain / 2}]]
    set entry      [$partition findITerm "scan_in\[$part_chain\]"]
    set exit       [$partition findITerm "scan_out\[$part_chain\]"]
    set box        [$entry getBBox]
    set flops      [lrange $band $offset [expr {$offset + $quota - 1}]]
    incr offset $quota

    set order [concat [dict get $outward $chain] [chain_order $flops [$box xMin] [$box yMin]]]
    set old_net  [$entry getNet]
    $entry disconnect
    remove_dead_drivers $old_net
    set head_net [port_input_net "scan_in\[$chain\]"]
    place_port_buffer $head_net "scan_in\[$chain\]"
    set tail_net [link_flops $order $head_net]
    $entry connect $tail_net

    set out_net [$exit getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "u_part[expr {$chain / 2}]_scan_out_$part_chain"]
      $exit connect $out_net
    }
    set homeward_flops [dict get $homeward $chain]
    drive_port "scan_out\[$chain\]" [link_flops $homeward_flops $out_net]
    dict set lengths $chain [expr {[llength $order] + [llength $homeward_flops]}]
  }
}

# ----------------------------------------------------------------------------
# Register clock chain
# ----------------------------------------------------------------------------
# The chain must not end on a synchronizer's first stage, so those flops
# are moved to its head.
set port_net [port_input_net {scan_in[16]}]
set first    {}
set rest     {}
foreach flop [chain_order $register_flops 0 0] {
  if {[string match *stage1* [$flop getName]]} {
    lappend first $flop
  } else {
    lappend rest $flop
  }
}
set order    [concat $first $rest]
drive_port {scan_out[16]} [link_flops $order $port_net]
dict set lengths 16 [llength $order]

utl::info FLW 991 "Scan chains stitched, top flops per chain: $lengths"
