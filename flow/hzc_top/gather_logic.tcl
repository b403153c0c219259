# ============================================================================
# gather_logic.tcl : loosely tied logic drawn together after global placement
# ============================================================================

# An event count reaches the rest of the design only through its increment
# and its held word, and the register file only through its port and its two
# crossings. Global placement spreads such logic over the empty corners of
# the end zones, up to 560 um apart (-607.8 ps, run 032). Each group's flops,
# and the logic that only they use, are moved here to one strip in the spine
# next to the logic that they connect to. The detailed placer then legalizes
# them.
set ::gather_taken {}

proc gather_sequential {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

proc gather_group {label pattern} {
  set block [ord::get_db_block]

  # Group flops by name
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      dict set members [$inst getName] $inst
    }
  }
  set flops [dict size $members]
  if {$flops == 0} {
    utl::error FLW 986 "No $label flops found."
  }

  # Fan-in cones of the flops, up to four levels
  set frontier [dict values $members]
  set cone [dict create]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          set master [$source getMaster]
          if {[$master isBlock] || [gather_sequential $master]} continue
          if {[dict exists $members [$source getName]] || [dict exists $cone [$source getName]]} continue
          dict set cone [$source getName] $source
          lappend next $source
        }
      }
    }
    set frontier $next
  }

  # Keep the cone cells whose loads all lie inside the group
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $cone {
      set inside 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        if {[llength [$net getBTerms]] > 0} {
          set inside 0
        }
        foreach load [$net getITerms] {
          set load_name [[$load getInst] getName]
          if {$load_name ne $name && ![dict exists $members $load_name] && ![dict exists $cone $load_name]} {
            set inside 0
          }
        }
      }
      if {!$inside} {
        dict unset cone $name
        set changed 1
      }
    }
  }
  set members [dict merge $members $cone]

  # Anchor at the mean of the outside pins on the group's signal nets
  set sum_x 0
  set sum_y 0
  set count 0
  set seen [dict create]
  dict for {name inst} $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[dict exists $seen [$net getName]] || [llength [$net getITerms]] > 40} continue
      dict set seen [$net getName] 1
      foreach other [$net getITerms] {
        set outside [$other getInst]
        if {[dict exists $members [$outside getName]]} continue
        set box [$outside getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 987 "The $label group has no outside connections."
  }
  set anchor_x [expr {$sum_x / $count}]
  set anchor_y [expr {$sum_y / $count}]

  # Flat strip, a quarter of the spine high, at 20% density. A square block
  # at 30% took 62% of the spine's height at its column, and the spine's
  # through wires overflowed M6 there (run 034).
  set area 0
  dict for {name inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set north [[$block findInst u_part0] getBBox]
  set south [[$block findInst u_part4] getBBox]
  set east  [[$block findInst u_part3] getBBox]
  set height [expr {double([$north yMin] - [$south yMax]) / 4}]
  set width  [expr {$area / 0.2 / $height}]

  # The strip stays inside the spine
  set low_y  [expr {[$south yMax] + $height / 2 + [ord::microns_to_dbu 3.0]}]
  set high_y [expr {[$north yMin] - $height / 2 - [ord::microns_to_dbu 3.0]}]
  set anchor_y [expr {int(min(max($anchor_y, $low_y), $high_y))}]
  set anchor_x [expr {int(min(max($anchor_x, [$north xMin] + $width / 2), [$east xMax] - $width / 2))}]

  # Strip moved to free rows
  # Global placement has already filled the spine at the anchor, so a strip
  # laid there at 20% ended at 59 to 67% (runs 042 and 043). Its M5 strap
  # columns reached 75% after the tree and hold repair, and detailed routing
  # spent two single-threaded passes of 64 and 42 minutes there (run 042).
  # The strip therefore moves along the spine, up to 60 um from its anchor,
  # clear of the strips gathered before, to the nearest place where the
  # other cells fill at most 30% of it, or else to the emptiest such place.
  set strip_y0 [expr {$anchor_y - $height / 2}]
  set strip_y1 [expr {$anchor_y + $height / 2}]
  set others {}
  foreach inst [$block getInsts] {
    if {[dict exists $members [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $strip_y0 || [$box yMin] >= $strip_y1} continue
    set overlap_y [expr {min([$box yMax], $strip_y1) - max([$box yMin], $strip_y0)}]
    lappend others [list [$box xMin] [$box xMax] $overlap_y]
  }
  set best_x    $anchor_x
  set best_fill 2.0
  foreach shift {0 10 -10 20 -20 30 -30 40 -40 50 -50 60 -60} {
    set x [expr {$anchor_x + [ord::microns_to_dbu $shift]}]
    set x0 [expr {$x - $width / 2}]
    set x1 [expr {$x + $width / 2}]
    if {$x0 < [$north xMin] || $x1 > [$east xMax]} continue
    set clear 1
    foreach taken $::gather_taken {
      lassign $taken taken_x0 taken_x1
      if {$x1 + [ord::microns_to_dbu 2.0] > $taken_x0 && $x0 - [ord::microns_to_dbu 2.0] < $taken_x1} {
        set clear 0
      }
    }
    if {!$clear} continue
    set used 0.0
    foreach other $others {
      lassign $other other_x0 other_x1 overlap_y
      set overlap_x [expr {min($other_x1, $x1) - max($other_x0, $x0)}]
      if {$overlap_x > 0} {
        set used [expr {$used + double($overlap_x) * $overlap_y}]
      }
    }
    set fill [expr {$used / ($width * $height)}]
    if {$fill < $best_fill} {
      set best_fill $fill
      set best_x    $x
    }
    if {$fill <= 0.30} break
  }
  if {$best_fill < 2.0} {
    utl::info FLW 984 [format "The %s strip moves %.1f um along the spine, where other cells fill %.0f%% of it." \
      $label [ord::dbu_to_microns [expr {int($best_x - $anchor_x)}]] [expr {100.0 * $best_fill}]]
    set anchor_x [expr {int($best_x)}]
  }

  # Beside a strip gathered before, on the side nearer the anchor
  global gather_taken
  set gap [ord::microns_to_dbu 2.0]
  foreach taken $gather_taken {
    lassign $taken taken_x0 taken_x1
    if {$anchor_x + $width / 2 + $gap > $taken_x0 && $anchor_x - $width / 2 - $gap < $taken_x1} {
      set right [expr {$taken_x1 + $gap + $width / 2}]
      set left  [expr {$taken_x0 - $gap - $width / 2}]
      set anchor_x [expr {int(abs($right - $anchor_x) < abs($anchor_x - $left) ? $right : $left)}]
    }
  }
  lappend gather_taken [list [expr {$anchor_x - $width / 2}] [expr {$anchor_x + $width / 2}]]

  # Filled column by column, so that a segment stays within a few microns
  set total [dict size $members]
  set rows    [expr {max(1, int(round(sqrt($total * $height / $width))))}]
  set columns [expr {int(ceil(double($total) / $rows))}]
  set pitch_x [expr {int($width / $columns)}]
  set pitch_y [expr {int($height / $rows)}]
  set origin_x [expr {int($anchor_x - $width / 2)}]
  set origin_y [expr {int($anchor_y - $height / 2)}]

  # A logic cell sorts with the flop that it feeds
  set keys [dict create]
  dict for {name inst} $members {
    if {![dict exists $cone $name]} {
      dict set keys $name $name
    }
  }
  for {set level 0} {$level < 5} {incr level} {
    dict for {name inst} $cone {
      if {[dict exists $keys $name]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
          set load_name [[$load getInst] getName]
          if {[dict exists $keys $load_name]} {
            dict set keys $name "[dict get $keys $load_name]|$name"
            break
          }
        }
      }
    }
  }
  dict for {name inst} $members {
    if {![dict exists $keys $name]} {
      dict set keys $name $name
    }
  }
  set order [lsort -dictionary -stride 2 -index 1 [dict get $keys]]

  set index 0
  foreach {name key} $order {
    set inst [dict get $members $name]
    set x [expr {$origin_x + ($index / $rows) * $pitch_x}]
    set y [expr {$origin_y + ($index % $rows) * $pitch_y}]
    $inst setLocation $x $y
    incr index
  }

  utl::info FLW 988 [format "Gathered %d %s cells (%d flops) in a %.1f x %.1f um strip at (%.1f, %.1f) um." \
    $total $label $flops [ord::dbu_to_microns [expr {int($width)}]] [ord::dbu_to_microns [expr {int($height)}]] \
    [ord::dbu_to_microns $anchor_x] [ord::dbu_to_microns $anchor_y]]
}

# Synthesis names the counts' held flops after the snapshot word they drive
gather_group "event count"    {^(u_core_regs\.g_counter|snapshot_word)\\?\[}
gather_group "register file"  {^u_reg_file\.}
