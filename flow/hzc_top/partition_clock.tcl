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
    # A net named like its buffer stops Yosys on the written netlist and
    # makes SPEF pin names ambiguous (run 036).
    set net [odb::dbNet_create $block ${name}_tap_clock]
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
  return $best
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
# Gates of port registers are tapped when they are more than port_ps off
# the mean either way, since sign-off holds every port register to within
# 5% of the period of their mean. Taps are corrected over four rounds and
# each gate keeps the tree net of its best round. Run 036 kept its second
# round, 104.3 ps off where the first was 70.3 ps.
proc gate_taps {buffer_master min_sinks min_late_ps ports port_ps corner} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set candidates [tap_candidates]
  set mean [mean_clock_arrival core $corner]

  # registers behind input ports and in front of output ports
  set port_registers [dict create]
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      dict set port_registers [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
    }
  }
  puts "gate_taps: [dict size $port_registers] port registers"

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
    set port_gate 0
    foreach sink $sinks {
      if {[dict exists $port_registers [string map {\\ {}} [file dirname $sink]]]} {
        set port_gate 1
        break
      }
    }
    set late [expr {[mean_arrival $sinks] - $mean}]
    if {$port_gate && abs($late) < $port_ps} continue
    if {!$port_gate && ([llength $sinks] < $min_sinks || $late < $min_late_ps)} continue
    lappend gates [list $inst $sinks [expr {[late_rise_arrival [$inst getName]/CLK] - $late}]]
    puts [format "gate_taps: %-60s %5d flops %+6.1f ps%s" [$inst getName] [llength $sinks] $late \
      [expr {$port_gate ? ", port registers" : ""}]]
  }
  puts [format "gate_taps: %d gates to tap, flop mean %.1f ps" [llength $gates] $mean]

  set best [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set updated {}
    set sources [dict create]
    foreach gate $gates {
      lassign $gate inst sinks want
      lassign [[$inst findITerm CLK] getAvgXY] found x y
      dict set sources [$inst getName] \
        [tap_connect [$inst findITerm CLK] [$inst getName] $master $want $candidates $x $y]
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set worst 0.0
    foreach gate $gates {
      lassign $gate inst sinks want
      set name [$inst getName]
      set late [expr {[mean_arrival $sinks] - $mean}]
      set worst [expr {max($worst, abs($late))}]
      if {![dict exists $best $name] || abs($late) < [lindex [dict get $best $name] 0]} {
        dict set best $name [list [expr {abs($late)}] [dict get $sources $name]]
      }
      lappend updated [list $inst $sinks [expr {$want - $late}]]
    }
    set gates $updated
    puts [format "gate_taps: round %d, largest offset from the mean %.1f ps" $round $worst]
  }

  # best round of each gate
  set worst 0.0
  foreach gate $gates {
    set name [[lindex $gate 0] getName]
    lassign [dict get $best $name] offset source
    set tap [$block findInst ${name}_tap]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $source
    set worst [expr {max($worst, $offset)}]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts [format "gate_taps: best rounds kept, largest offset from the mean %.1f ps" $worst]
}

# Candidate tree net for a tap, the latest whose estimated arrival at the
# pin is no later than wanted, with that estimate. Beyond 150 um only when
# no nearer net is early enough.
proc tap_early_candidate {candidates want x y {reach 150}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_estimate -1e9
  set earliest ""
  set earliest_estimate 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival cx cy
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
    if {$distance > $reach} continue
    set estimate [expr {$arrival + 30.0 + 0.3 * $distance}]
    if {$estimate <= $want && $estimate > $best_estimate} {
      set best $net
      set best_estimate $estimate
    }
    if {$estimate < $earliest_estimate} {
      set earliest $net
      set earliest_estimate $estimate
    }
  }
  if {$best eq "" && $reach < 250} {
    return [tap_early_candidate $candidates $want $x $y 250]
  }
  if {$best eq ""} {
    set best $earliest
    set best_estimate $earliest_estimate
  }
  if {$best eq ""} {
    utl::error FLW 972 "No tree net within 150 um of a partition clock pin."
  }
  return [list $best $best_estimate]
}

# Tap of a partition, fed from the source net through count delay buffers
proc partition_tap_feed {name tap_master pad_master source count x y} {
  set block [ord::get_db_block]
  set pin [[$block findInst $name] findITerm clk_core]

  set tap [$block findInst ${name}_tap]
  if {$tap eq "NULL"} {
    set tap [odb::dbInst_create $block $tap_master ${name}_tap]
    set net [odb::dbNet_create $block ${name}_tap_clock]
    $net setSigType CLOCK
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    [$tap findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
  }
  [$tap findITerm A] disconnect

  # earlier delay buffers
  for {set index 0} {[set pad [$block findInst ${name}_pad_$index]] ne "NULL"} {incr index} {
    set net [[$pad findITerm Y] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
  }

  set feed $source
  for {set index 0} {$index < $count} {incr index} {
    set pad [odb::dbInst_create $block $pad_master ${name}_pad_$index]
    set net [odb::dbNet_create $block ${name}_pad_${index}_clock]
    $net setSigType CLOCK
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $feed
    [$pad findITerm Y] connect $net
    set feed $net
  }
  [$tap findITerm A] connect $feed
}

# Each partition gets a tap beside its clock pin, fed from the latest tree
# net that is early enough and then through delay buffers. The tree nets
# give arrivals in steps of up to 240 ps (run 033), which a tap alone could
# not meet. Four rounds correct the number of delay buffers by the error
# measured, and each partition ends on its best round.
proc partition_clock_attach {buffer_master pad_master insertion_ps corner} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set pad [[ord::get_db] findMaster $pad_master]
  set candidates [tap_candidates]
  set pad_ps 25.0

  set mean [mean_clock_arrival core $corner]
  set target [expr {$mean - $insertion_ps}]
  puts [format "partition_clock: flop mean %.1f ps, partition insertion %.1f ps, pin target %.1f ps" \
    $mean $insertion_ps $target]

  # first source and delay buffers from the estimate
  set setting [dict create]
  foreach inst [partition_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set y [expr {[$box yMin] - 2 * [$master getHeight]}]
    } else {
      set y [expr {[$box yMax] + [$master getHeight]}]
    }
    lassign [[$inst findITerm clk_core] getAvgXY] found x
    lassign [tap_early_candidate $candidates $target $x $y] source estimate
    set count [expr {max(0, int(round(($target - $estimate) / $pad_ps)))}]
    dict set setting $name [list $source $count $x $y $estimate]
  }

  set best [dict create]
  for {set round 0} {$round < 4} {incr round} {
    dict for {name entry} $setting {
      lassign $entry source count x y estimate
      partition_tap_feed $name $master $pad $source $count $x $y
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    dict for {name entry} $setting {
      lassign $entry source count x y estimate
      set arrival [late_rise_arrival $name/clk_core]
      set error [expr {$arrival - $target}]
      puts [format "partition_clock: round %d %s/clk_core %.1f ps (%+.1f ps), %d delay buffers" \
        $round $name $arrival $error $count]
      if {![dict exists $best $name] || abs($error) < [lindex [dict get $best $name] 0]} {
        dict set best $name [list [expr {abs($error)}] $source $count]
      }

      # late with no delay buffer left: an earlier net
      set count [expr {$count - int(round($error / $pad_ps))}]
      if {$count < 0} {
        set want [expr {$estimate + $count * $pad_ps - 1.0}]
        lassign [tap_early_candidate $candidates $want $x $y] source estimate
        set count 0
      }
      dict set setting $name [list $source $count $x $y $estimate]
    }
  }

  dict for {name entry} $setting {
    lassign $entry source count x y estimate
    lassign [dict get $best $name] error best_source best_count
    partition_tap_feed $name $master $pad $best_source $best_count $x $y
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach inst [partition_instances] {
    set name [$inst getName]
    set arrival [late_rise_arrival $name/clk_core]
    puts [format "partition_clock: final %s/clk_core %.1f ps (%+.1f ps)" $name $arrival [expr {$arrival - $target}]]
  }
}
