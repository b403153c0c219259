# ============================================================================
# maxima_table.tcl : super-tile maxima table moved into the west end zone
# ============================================================================

# Global placement spreads the table along the spine between the early test
# at the west end and the update links at its centre, so its 1,024 maxima
# outputs and 256 link hit lines run along the spine beside the partition
# requests. Global routing then overflowed there by 87,038 (run 051). The
# table reads only its links' raise words and the refresh engine, so it
# goes west of the first partition column, beside the early test that reads
# every maximum, and about 100 raise and refresh lines cross the spine in
# its place. The table's flops and the logic that only they use keep their
# order from global placement: the spine's length becomes the zone's height
# and the spine's height its width, by rank on each axis. The detailed
# placer then legalizes them.
set block [ord::get_db_block]

proc table_sequential {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

# Table flops by name
set table_members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_max_table\.|maxima\\?\[)} [$inst getName]]} {
    dict set table_members [$inst getName] $inst
  }
}
set table_flops [dict size $table_members]
if {$table_flops == 0} {
  utl::error FLW 980 "No maxima table flops found."
}

# Fan-in cone, deep enough for the 64:1 read selects and the raise compares
set frontier [dict values $table_members]
set table_cone [dict create]
for {set level 0} {$level < 16} {incr level} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock] || [table_sequential $master]} continue
        if {[dict exists $table_members [$source getName]] || [dict exists $table_cone [$source getName]]} continue
        dict set table_cone [$source getName] $source
        lappend next $source
      }
    }
  }
  set frontier $next
}

# Keep the cone cells whose loads all lie inside the table
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $table_cone {
    set inside 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      if {[llength [$net getBTerms]] > 0} {
        set inside 0
      }
      foreach load [$net getITerms] {
        set load_name [[$load getInst] getName]
        if {$load_name ne $name && ![dict exists $table_members $load_name] && ![dict exists $table_cone $load_name]} {
          set inside 0
        }
      }
    }
    if {!$inside} {
      dict unset table_cone $name
      set changed 1
    }
  }
}
set table_members [dict merge $table_members $table_cone]

# Early test
# The compares of every maximum against the far-eye bound, and their
# reduction, follow the maxima, up to the next flops. Left in the spine they
# would draw the maxima's wires along it still.
set frontier {}
dict for {name inst} $table_members {
  if {[regexp {^maxima} $name]} {
    lappend frontier $inst
  }
}
set early_test 0
for {set level 0} {$level < 16} {incr level} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach load [$net getITerms] {
        set sink   [$load getInst]
        set master [$sink getMaster]
        if {[$master isBlock] || [table_sequential $master]} continue
        if {[dict exists $table_members [$sink getName]]} continue
        dict set table_members [$sink getName] $sink
        lappend next $sink
        incr early_test
      }
    }
  }
  set frontier $next
}

# Zone box
# The box fills the end zone's width, from the core edge to the partition
# column's halo, centred on the spine, tall enough for 40% density.
set table_area 0.0
dict for {name inst} $table_members {
  set master [$inst getMaster]
  set table_area [expr {$table_area + double([$master getWidth]) * [$master getHeight]}]
}
set core  [$block getCoreArea]
set north [[$block findInst u_part0] getBBox]
set south [[$block findInst u_part4] getBBox]
set margin [ord::microns_to_dbu 1.08]
set box_x0 [expr {[$core xMin] + $margin}]
set box_x1 [expr {[$north xMin] - 2 * $margin}]
set box_height [expr {$table_area / 0.40 / ($box_x1 - $box_x0)}]
set spine_middle [expr {([$north yMin] + [$south yMax]) / 2.0}]
set box_y0 [expr {$spine_middle - $box_height / 2}]
set box_y1 [expr {$spine_middle + $box_height / 2}]
if {$box_y0 < [$core yMin] || $box_y1 > [$core yMax]} {
  utl::error FLW 981 "The maxima table needs [ord::dbu_to_microns [expr {int($box_height)}]] um of the end zone's height."
}

# Rank on each axis
# West to east along the spine becomes south to north in the zone, and
# south to north across the spine becomes west to east.
set by_x {}
set by_y {}
dict for {name inst} $table_members {
  lassign [$inst getLocation] x y
  lappend by_x [list $name $x]
  lappend by_y [list $name $y]
}
set count [dict size $table_members]
set new_y [dict create]
set index 0
foreach entry [lsort -integer -index 1 $by_x] {
  dict set new_y [lindex $entry 0] [expr {int($box_y0 + ($index + 0.5) * $box_height / $count)}]
  incr index
}
set box_width [expr {$box_x1 - $box_x0}]
set index 0
foreach entry [lsort -integer -index 1 $by_y] {
  set name [lindex $entry 0]
  set inst [dict get $table_members $name]
  set width [[$inst getMaster] getWidth]
  set x [expr {int($box_x0 + ($index + 0.5) * ($box_width - $width) / $count)}]
  $inst setLocation $x [dict get $new_y $name]
  incr index
}

utl::info FLW 982 [format "Moved %d maxima table and early test cells (%d flops, %d early test cells, %.0f um2) into a %.1f x %.1f um box at (%.1f, %.1f) um." \
  $count $table_flops $early_test [expr {$table_area / 1e6}] \
  [ord::dbu_to_microns [expr {int($box_width)}]] [ord::dbu_to_microns [expr {int($box_height)}]] \
  [ord::dbu_to_microns [expr {int($box_x0)}]] [ord::dbu_to_microns [expr {int($box_y0)}]]]
