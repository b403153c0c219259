# ============================================================================
# partition_clock.tcl : partition clock pins off and back on the tree
# ============================================================================
# The tree builder puts the partitions and every clock gate on one macro tree
# and clusters them over the whole die, which spread the top's flops over
# 291 ps (run 025). The partition clock pins therefore leave the tree before
# it is built, and rejoin it after at the arrival that lines the partitions'
# flops up with the top's.

proc partition_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc partition_clock_detach {} {
  foreach inst [partition_instances] {
    set pin [$inst findITerm clk_core]
    set ::partition_clock_root [[$pin getNet] getName]
    $pin disconnect
  }
  puts "partition_clock: [llength [partition_instances]] clock pins taken off $::partition_clock_root"
}

# ----------------------------------------------------------------------------
# Channel keep-outs
# ----------------------------------------------------------------------------
# Tree buffers that the legalizer put halfway up a channel drove nets that
# crossed the partitions, where no horizontal layer is free (run 027). While
# the tree is built, hard blockages cover each channel except its ends, which
# hold the link registers at the die edge and meet the spine.
proc channel_blockages_create {open_um} {
  set block [ord::get_db_block]
  set open [ord::microns_to_dbu $open_um]
  set ::channel_blockages {}
  foreach left [partition_instances] {
    set left_box [$left getBBox]
    set right_x ""
    foreach right [partition_instances] {
      set right_box [$right getBBox]
      if {[$right_box yMin] != [$left_box yMin] || [$right_box xMin] <= [$left_box xMax]} continue
      if {$right_x eq "" || [$right_box xMin] < $right_x} {
        set right_x [$right_box xMin]
      }
    }
    if {$right_x eq ""} continue
    lappend ::channel_blockages [odb::dbBlockage_create $block [$left_box xMax] \
      [expr {[$left_box yMin] + $open}] $right_x [expr {[$left_box yMax] - $open}]]
  }
  puts "partition_clock: [llength $::channel_blockages] channel blockages, ends of $open_um um open"
}

proc channel_blockages_remove {} {
  foreach blockage $::channel_blockages {
    odb::dbBlockage_destroy $blockage
  }
  set ::channel_blockages {}
}

# ----------------------------------------------------------------------------
# Attach
# ----------------------------------------------------------------------------
proc late_rise_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Nets of the ungated tree below the root, found through tree buffers only
proc tree_nets {root} {
  set found {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getSourceType] ne "TIMING" || ![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        lappend found [list $out [$inst getName]]
        lappend next $out
      }
    }
    set front $next
  }
  return $found
}

# Mean of the partition's clock tree path arcs (rise, min and max) in a view
proc view_insertion_ps {lib_file} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 971 "No $kind arc in $lib_file."
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Tree nets with the late arrival at their driver and its place
proc tap_candidates {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set candidates {}
  foreach entry [tree_nets [$block findNet $::partition_clock_root]] {
    lassign $entry net driver
    set arrival [late_rise_arrival $driver/Y]
    if {$arrival eq ""} continue
    lassign [[[$block findInst $driver] findITerm Y] getAvgXY] found x y
    lappend candidates [list $net $arrival $x $y]
  }
  return $candidates
}

# A tap is a buffer beside a clock pin, driven from the tree net whose
# arrival plus the estimated wire and buffer delay comes nearest the wanted
# arrival at the pin.
proc tap_connect {iterm name master want candidates x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found px py

  set best ""
  set best_error 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival cx cy
    set distance [expr {(abs($cx - $px) + abs($cy - $py)) / double($dbu)}]
    if {$distance > 150} continue
    set error [expr {abs($arrival + 30.0 + 0.3 * $distance - $want)}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }
  if {$best eq ""} {
    utl::error FLW 972 "No tree net within 150 um of $name."
  }

  set buffer [$block findInst ${name}_tap]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block $master ${name}_tap]
    set net [odb::dbNet_create $block ${name}_tap]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
  } else {
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $best
}

# Register clock pins below a gate, through tree buffers
proc gate_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst getSourceType] eq "TIMING" && [string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[gate_sinks $out]
      }
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [late_rise_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Gated branches
# A gate and the buffers under it put its flops late by up to 170 ps (run
# 029), so their hold paths from ungated flops and from the ports would need
# thousands of hold buffers. Each gate with at least min_sinks flops that is
# more than min_late_ps off the flop mean gets a tap from an earlier tree net.
# Gates of registers that capture the given input ports are tapped lead_ps
# ahead of the mean instead. Their ports have hold against the mean and
# setup against a budget of most of the cycle, and a capture register later
# than the mean left hold repair nothing to work with (run 029).
proc gate_taps {buffer_master min_sinks min_late_ps ports lead_ps corner} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set candidates [tap_candidates]
  set mean [mean_clock_arrival core $corner]

  # registers behind the ports
  set port_registers [dict create]
  foreach port [get_ports $ports] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      dict set port_registers [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
    }
  }

  # gates on the core tree only
  set core_nets [dict create $::partition_clock_root 1]
  foreach entry [tree_nets [$block findNet $::partition_clock_root]] {
    dict set core_nets [[lindex $entry 0] getName] 1
  }

  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    if {$clock eq "NULL" || $gated eq "NULL" || ![dict exists $core_nets [$clock getName]]} continue
    set sinks [gate_sinks $gated]
    set goal $mean
    foreach sink $sinks {
      if {[dict exists $port_registers [string map {\\ {}} [file dirname $sink]]]} {
        set goal [expr {$mean - $lead_ps}]
        break
      }
    }
    set late [expr {[mean_arrival $sinks] - $goal}]
    if {$goal == $mean && ([llength $sinks] < $min_sinks || $late < $min_late_ps)} continue
    lappend gates [list $inst $sinks $goal [expr {[late_rise_arrival [$inst getName]/CLK] - $late}]]
    puts [format "gate_taps: %-60s %5d flops %+6.1f ps from %.1f ps" [$inst getName] [llength $sinks] $late $goal]
  }
  puts [format "gate_taps: %d gates to tap, flop mean %.1f ps" [llength $gates] $mean]

  for {set round 0} {$round < 2} {incr round} {
    set updated {}
    foreach gate $gates {
      lassign $gate inst sinks goal want
      lassign [[$inst findITerm CLK] getAvgXY] found x y
      tap_connect [$inst findITerm CLK] [$inst getName] $master $want $candidates $x $y
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set worst 0.0
    foreach gate $gates {
      lassign $gate inst sinks goal want
      set late [expr {[mean_arrival $sinks] - $goal}]
      set worst [expr {max($worst, abs($late))}]
      lappend updated [list $inst $sinks $goal [expr {$want - $late}]]
    }
    set gates $updated
    puts [format "gate_taps: round %d, largest offset from the goal %.1f ps" $round $worst]
  }
}

# Each partition gets a tap beside its clock pin. Three rounds correct the
# estimate by the error measured.
proc partition_clock_attach {buffer_master insertion_ps corner} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set candidates [tap_candidates]

  set mean [mean_clock_arrival core $corner]
  set target [expr {$mean - $insertion_ps}]
  puts [format "partition_clock: flop mean %.1f ps, partition insertion %.1f ps, pin target %.1f ps" \
    $mean $insertion_ps $target]

  set correction [dict create]
  foreach inst [partition_instances] {
    dict set correction [$inst getName] 0.0
  }

  for {set round 0} {$round < 3} {incr round} {
    foreach inst [partition_instances] {
      set name [$inst getName]
      set pin [$inst findITerm clk_core]
      lassign [$pin getAvgXY] found px py
      set box [$inst getBBox]
      if {[$inst getOrient] eq "R0"} {
        set y [expr {[$box yMin] - 2 * [$master getHeight]}]
      } else {
        set y [expr {[$box yMax] + [$master getHeight]}]
      }
      tap_connect $pin $name $master [expr {$target - [dict get $correction $name]}] $candidates $px $y
    }

    global_connect
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach inst [partition_instances] {
      set name [$inst getName]
      set arrival [late_rise_arrival $name/clk_core]
      set error [expr {$arrival - $target}]
      dict set correction $name [expr {[dict get $correction $name] + $error}]
      puts [format "partition_clock: round %d %s/clk_core %.1f ps (%+.1f ps)" $round $name $arrival $error]
    }
  }
}
