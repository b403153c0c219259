# ============================================================================
# partition_clock.tcl : partition pins and gated branches fed off the tree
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
# Arrivals
# ----------------------------------------------------------------------------
# Every arrival here is midway between the early and the late one, as in the
# flop mean that sign-off and the port budgets use. The late arrival alone
# reads about 5% high with the derates, 25 ps at the flops.
proc clock_latencies {corner} {
  set found [dict create]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $latencies core] {
    dict set found $pin [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $found
}

proc pin_arrival {pin_name corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times core $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times core $corner]]
}

proc mean_of {latencies pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set key [get_pins $pin]
    if {![dict exists $latencies $key]} continue
    set sum [expr {$sum + [dict get $latencies $key]}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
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

# ----------------------------------------------------------------------------
# Tree nets
# ----------------------------------------------------------------------------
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

# Tree nets with the arrival at their driver and its place, measured now.
# Nets of the buffers in skip are left out, since their feeds move them.
proc feed_sources {corner skip} {
  set block [ord::get_db_block]
  set sources {}
  foreach entry [tree_nets [$block findNet $::partition_clock_root]] {
    lassign $entry net driver
    if {[dict exists $skip $driver]} continue
    set arrival [pin_arrival $driver/Y $corner]
    if {$arrival eq ""} continue
    lassign [[[$block findInst $driver] findITerm Y] getAvgXY] found x y
    lappend sources [list [$net getName] $arrival $x $y]
  }
  return $sources
}

# Delay in front of the tree's root
# The partitions must see the clock one partition insertion delay (215 ps)
# before the top's flops, and a buffered feed covers about 2 um per ps at SS.
# The east pins lie 360 um from the nearest net that is early enough, so
# buffers are added in front of the root buffer while a partition pin stays
# late on its earliest feed. The feeds keep the nets ahead of the root, and
# every gate fed from them keeps its arrival.
proc tree_root_delay {master_name count} {
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_0_$::partition_clock_root]
  if {$root eq "NULL"} {
    utl::error FLW 973 "No root buffer clkbuf_0_$::partition_clock_root."
  }
  set master [[ord::get_db] findMaster $master_name]
  set input [$root findITerm A]
  lassign [$root getLocation] x y
  for {set added 0} {$added < $count} {incr added} {
    for {set index 0} {[$block findInst clk_core_root_delay_$index] ne "NULL"} {incr index} {}
    set inst [odb::dbInst_create $block $master clk_core_root_delay_$index]
    set out [odb::dbNet_create $block clk_core_root_delay_${index}_clock]
    $out setSigType CLOCK
    $inst setSourceType TIMING
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$input getNet]
    [$inst findITerm Y] connect $out
    $input disconnect
    $input connect $out
  }
  puts "partition_clock: [expr {$index + 1}] delay buffers in front of [$root getName]"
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

# ----------------------------------------------------------------------------
# Feeds
# ----------------------------------------------------------------------------
# A feed takes a clock pin from a tree net through a launch buffer beside the
# net's driver, repeaters every 100 um along the straight line to the pin,
# delay buffers and, for a partition, a tap beside its pin. Taps that hung
# on the trunk through wires of up to 190 um loaded it so much that the flop
# mean moved from 545 to 636 ps after the targets had been set (run 038b),
# so the trunk now sees one small input per feed. Repeaters of drive 8 every
# 70 um took 40 ps a stage at SS, too slow to reach the east partitions.
set ::feed_masters [dict create \
  launch BUFx8_ASAP7_75t_L repeat BUFx12f_ASAP7_75t_L pad BUFx2_ASAP7_75t_R tap BUFx12f_ASAP7_75t_L]
set ::feed_repeat_um 100.0
set ::feed_pad_ps    30.0

proc feed_destroy {name} {
  set block [ord::get_db_block]
  for {set index 0} {[set inst [$block findInst ${name}_feed_$index]] ne "NULL"} {incr index} {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

proc feed_cell {name index kind x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [dict get $::feed_masters $kind]]
  set inst [odb::dbInst_create $block $master ${name}_feed_$index]
  # A net named like its buffer stops Yosys on the written netlist and
  # makes SPEF pin names ambiguous (run 036).
  set net [odb::dbNet_create $block ${name}_feed_${index}_clock]
  $net setSigType CLOCK
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# Builds the feed of one pin: item {name iterm x y tap_x tap_y}, setting
# {source pads}
proc feed_build {item setting} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $item name iterm x y tap_x tap_y
  lassign $setting source pads
  feed_destroy $name

  set net [$block findNet $source]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lassign [$term getAvgXY] found source_x source_y
    }
  }
  set distance [expr {(abs($x - $source_x) + abs($y - $source_y)) / double($dbu)}]

  # launch and repeaters
  set index 0
  if {$distance > 15.0 || $tap_x ne ""} {
    set net [feed_cell $name $index launch $source_x $source_y $net]
    incr index
    set repeats [expr {int($distance / $::feed_repeat_um)}]
    for {set step 1} {$step <= $repeats} {incr step} {
      set share [expr {double($step) / ($repeats + 1)}]
      set net [feed_cell $name $index repeat [expr {$source_x + ($x - $source_x) * $share}] \
        [expr {$source_y + ($y - $source_y) * $share}] $net]
      incr index
    }
  }

  # delay buffers and tap
  for {set count 0} {$count < $pads} {incr count} {
    set net [feed_cell $name $index pad $x $y $net]
    incr index
  }
  if {$tap_x ne ""} {
    set net [feed_cell $name $index tap $tap_x $tap_y $net]
  }

  $iterm disconnect
  $iterm connect $net
}

# Estimated arrival at the pin through a feed, before the measured bias
proc feed_estimate {item source pads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $item name iterm x y tap_x
  lassign $source net arrival source_x source_y
  set distance [expr {(abs($x - $source_x) + abs($y - $source_y)) / double($dbu)}]
  set estimate [expr {$arrival + 0.1 * $distance + $pads * $::feed_pad_ps}]
  if {$distance > 15.0 || $tap_x ne ""} {
    set repeats [expr {int($distance / $::feed_repeat_um)}]
    set estimate [expr {$estimate + 30.0 * ($repeats + 1)}]
  }
  if {$tap_x ne ""} {
    set estimate [expr {$estimate + 25.0}]
  }
  return $estimate
}

# The latest source whose feed reaches the pin no later than wanted, with the
# delay buffers that close the rest. Sources that already drive six feeds
# are passed over.
proc feed_choose {item sources want bias reach use} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $item name iterm x y
  set best ""
  set best_estimate -1e9
  set earliest ""
  set earliest_estimate 1e9
  foreach source $sources {
    lassign $source net arrival source_x source_y
    set distance [expr {(abs($x - $source_x) + abs($y - $source_y)) / double($dbu)}]
    if {$distance > $reach} continue
    if {[dict exists $use $net] && [dict get $use $net] >= 6} continue
    set estimate [expr {[feed_estimate $item $source 0] + $bias}]
    if {$estimate <= $want + 5.0 && $estimate > $best_estimate} {
      set best $net
      set best_estimate $estimate
    }
    if {$estimate < $earliest_estimate} {
      set earliest $net
      set earliest_estimate $estimate
    }
  }
  if {$best eq ""} {
    set best $earliest
    set best_estimate $earliest_estimate
  }
  if {$best eq ""} {
    utl::error FLW 972 "No tree net within $reach um of $name."
  }
  set pads [expr {max(0, min(12, int(round(($want - $best_estimate) / $::feed_pad_ps))))}]
  return [list $best $pads]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Partition clock pins and gated branches are fed together, because every
# feed loads the tree and moves the flop mean that the others aim at. Each
# round measures the mean, the tree nets and every fed pin afresh, moves the
# delay buffers by the error, and changes the source only when the buffers
# run out. The best whole round is kept.
#
# A partition pin aims at the flop mean less the partition's insertion
# delay. A gate aims to put its flops on the mean, and is fed when it has at
# least min_sinks flops and lies more than gate_ps off, or when it clocks
# port registers and lies more than port_ps off, since sign-off holds every
# port register to within 5% of the period of the mean. A leaf buffer of the
# ungated tree that clocks port registers is fed the same way. Four flops in
# five sit below a gate, so the ungated leaves lie about 85 ps before the
# mean once the gates are on it.
proc clock_feeds_balance {insertion_ps corner min_sinks gate_ps ports port_ps rounds root_master} {
  set block [ord::get_db_block]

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
  puts "clock_feeds: [dict size $port_registers] port registers"

  # gates on the core tree
  set core_nets [dict create $::partition_clock_root 1]
  foreach entry [tree_nets [$block findNet $::partition_clock_root]] {
    dict set core_nets [[lindex $entry 0] getName] 1
  }
  set items [dict create]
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
    if {!$port_gate && [llength $sinks] < $min_sinks} continue
    set iterm [$inst findITerm CLK]
    lassign [$iterm getAvgXY] found x y
    dict set items [$inst getName] [list [list [$inst getName] $iterm $x $y "" ""] \
      [expr {$port_gate ? $port_ps : $gate_ps}] 200.0 $sinks [$inst getName]/CLK]
  }

  # leaf buffers of port registers, whose net drives no further tree buffer
  foreach entry [tree_nets [$block findNet $::partition_clock_root]] {
    lassign $entry net driver
    set sinks [gate_sinks $net]
    set port_leaf 0
    foreach sink $sinks {
      if {[dict exists $port_registers [string map {\\ {}} [file dirname $sink]]]} {
        set port_leaf 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
          [[$inst findITerm Y] getNet] ne "NULL"} {
        set port_leaf 0
      }
    }
    if {!$port_leaf} continue
    set iterm [[$block findInst $driver] findITerm A]
    lassign [$iterm getAvgXY] found x y
    dict set items $driver [list [list $driver $iterm $x $y "" ""] $port_ps 200.0 $sinks $driver/A]
  }

  # partition pins and their tap places
  set tap_height [[[ord::get_db] findMaster [dict get $::feed_masters tap]] getHeight]
  foreach inst [partition_instances] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set tap_y [expr {[$box yMin] - 2 * $tap_height}]
    } else {
      set tap_y [expr {[$box yMax] + $tap_height}]
    }
    set iterm [$inst findITerm clk_core]
    lassign [$iterm getAvgXY] found x
    dict set items [$inst getName] [list [list [$inst getName] $iterm $x $tap_y $x $tap_y] 10.0 400.0 {} \
      [$inst getName]/clk_core]
  }

  set settings [dict create]
  set best_score 1e9
  set best_round -1
  set best_settings $settings
  for {set round 0} {1} {incr round} {
    estimate_parasitics -placement
    set latencies [clock_latencies $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
    set target [expr {$mean - $insertion_ps}]
    set sources [feed_sources $corner $items]

    # pin arrivals and errors
    set arrivals [dict create]
    set errors [dict create]
    set squares 0.0
    set count 0
    set off 0
    dict for {name entry} $items {
      lassign $entry item tolerance reach sinks pin
      if {[llength $sinks]} {
        set arrival [pin_arrival $pin $corner]
        set error [expr {[mean_of $latencies $sinks] - $mean}]
        if {abs($error) > 30.0} {
          incr off
        }
      } else {
        set arrival [pin_arrival $pin $corner]
        if {$arrival eq ""} continue
        set error [expr {$arrival - $target}]
        puts [format "clock_feeds: round %d %s/clk_core %.1f ps (%+.1f ps)" $round $name $arrival $error]
      }
      dict set arrivals $name $arrival
      dict set errors $name $error
      if {[dict exists $settings $name] || abs($error) > $tolerance} {
        set squares [expr {$squares + ($error / $tolerance) ** 2}]
        incr count
      }
    }
    set score [expr {$count ? sqrt($squares / $count) : 0.0}]
    puts [format "clock_feeds: round %d, flop mean %.1f ps, pin target %.1f ps, %d feeds, %d branches over 30 ps, score %.2f" \
      $round $mean $target [dict size $settings] $off $score]

    if {$round > 0 && $score < $best_score} {
      set best_score $score
      set best_round $round
      set best_settings $settings
    }
    if {$round == $rounds || ($round > 0 && $score <= 0.5)} break

    # settings from the errors, partitions first
    set use [dict create]
    dict for {name setting} $settings {
      dict incr use [lindex $setting 0]
    }
    set changed 0
    set stuck 0
    set names [dict keys $items]
    foreach name [concat [lsearch -all -inline $names u_part*] [lsearch -all -inline -not $names u_part*]] {
      lassign [dict get $items $name] item tolerance reach sinks
      if {![dict exists $errors $name]} {
        set error 0.0
        set arrival ""
      } else {
        set error [dict get $errors $name]
        set arrival [dict get $arrivals $name]
      }
      if {![dict exists $settings $name]} {
        if {[llength $sinks] && abs($error) <= $tolerance} continue
        if {$arrival eq ""} {
          set setting [feed_choose $item $sources $target 0.0 $reach $use]
        } else {
          set setting [feed_choose $item $sources [expr {$arrival - $error}] 0.0 $reach $use]
        }
      } else {
        # a delay buffer moves the pin by about 30 ps
        if {abs($error) <= max($tolerance / 2.0, 0.5 * $::feed_pad_ps)} continue
        lassign [dict get $settings $name] source pads
        set pads [expr {$pads - int(round($error / $::feed_pad_ps))}]
        set source_entry [lsearch -inline -index 0 $sources $source]
        if {$source_entry eq ""} {
          dict incr use $source -1
          set setting [feed_choose $item $sources [expr {$arrival - $error}] 0.0 $reach $use]
          dict incr use $source
        } elseif {$pads >= 0 && $pads <= 12} {
          set setting [list $source $pads]
        } else {
          set bias [expr {$arrival - [feed_estimate $item $source_entry [lindex [dict get $settings $name] 1]]}]
          dict incr use $source -1
          set setting [feed_choose $item $sources [expr {$arrival - $error}] $bias $reach $use]
          dict incr use $source
          if {![llength $sinks] && $error > $tolerance && $setting eq [dict get $settings $name]} {
            incr stuck
          }
        }
      }
      if {[dict exists $settings $name] && [dict get $settings $name] eq $setting} continue
      if {[dict exists $settings $name]} {
        dict incr use [lindex [dict get $settings $name] 0] -1
      }
      dict set settings $name $setting
      dict incr use [lindex $setting 0]
      feed_build $item $setting
      incr changed
      if {![llength $sinks]} {
        puts "clock_feeds: round $round $name from [lindex $setting 0], [lindex $setting 1] delay buffers"
      }
    }
    if {$stuck} {
      tree_root_delay $root_master 1
    }
    global_connect
    detailed_placement
    puts "clock_feeds: round $round, $changed feeds built or changed"
  }

  # best round
  if {$best_round != $round} {
    dict for {name setting} $best_settings {
      if {[dict get $settings $name] ne $setting} {
        feed_build [lindex [dict get $items $name] 0] $setting
      }
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "clock_feeds: round %d kept, score %.2f" $best_round $best_score]
  clock_feeds_report $insertion_ps $corner
}

# Flop mean, partition pins and gated branches off the mean, as they stand
proc clock_feeds_report {insertion_ps corner} {
  set block [ord::get_db_block]
  set latencies [clock_latencies $corner]
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set target [expr {$mean - $insertion_ps}]
  puts [format "clock_feeds: %s flop mean %.1f ps, partition pin target %.1f ps" $corner $mean $target]
  foreach inst [partition_instances] {
    set arrival [pin_arrival [$inst getName]/clk_core $corner]
    puts [format "clock_feeds: %s %s/clk_core %.1f ps (%+.1f ps)" $corner [$inst getName] $arrival [expr {$arrival - $target}]]
  }
  set off 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set arrival [mean_of $latencies [gate_sinks $gated]]
    if {$arrival eq "" || abs($arrival - $mean) <= 30.0} continue
    incr off
    puts [format "clock_feeds: %s gate %s %+.1f ps" $corner [$inst getName] [expr {$arrival - $mean}]]
  }
  puts "clock_feeds: $corner $off gated branches more than 30 ps off the mean"
}
