# ============================================================================
# macro_place.tcl : partition rows about the spine, channel keep-outs
# ============================================================================

set block [ord::get_db_block]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hzc_part"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set names [lmap inst $partitions {$inst getName}]
if {$names ne {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}} {
  utl::error FLW 960 "Expected partitions u_part0 to u_part7, found: $names"
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
set core        [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]

set master [[lindex $partitions 0] getMaster]
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# Partition origins on the 0.432 um grid shared by sites (0.054) and M5
# tracks (0.048), so that every partition pin lands on a top-level track.
set grid       0.432
set west_x     [expr {ceil(($core_left + 45.0) / $grid) * $grid}]
set pitch      [expr {ceil(($width + 10.0) / $grid) * $grid}]
set channel    [expr {$pitch - $width}]
set west_zone  [expr {$west_x - $core_left}]
set east_zone  [expr {$core_right - ($west_x + 3 * $pitch + $width)}]
set spine      [expr {$core_top - $core_bottom - 2 * $height}]
if {$channel > 12.0 || abs($west_zone - 45.0) > 5.0 || abs($east_zone - 25.0) > 5.0 || abs($spine - 45.0) > 5.0} {
  utl::error FLW 961 [format "Partition %.3f x %.3f um leaves channels of %.3f, end zones of %.3f and %.3f and a spine of %.3f um: resize DIE_AREA and CORE_AREA." \
    $width $height $channel $west_zone $east_zone $spine]
}

# ----------------------------------------------------------------------------
# Rows of partitions
# ----------------------------------------------------------------------------
# North row in R0 against the top of the core, south row mirrored (MX)
# against its bottom, so that both pin edges face the spine.
set north_y [expr {$core_top - $height}]
set south_y $core_bottom

for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_x + $column * $pitch}]
  place_macro -macro_name u_part$column -location [list $x $north_y] -orientation R0
  place_macro -macro_name u_part[expr {$column + 4}] -location [list $x $south_y] -orientation MX
}
foreach inst $partitions {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Channel keep-outs
# ----------------------------------------------------------------------------
# Soft blockages keep the global placer out of the channels, while repair
# buffers may still be legalized there.
foreach row {{u_part0 u_part1 u_part2 u_part3} {u_part4 u_part5 u_part6 u_part7}} {
  foreach left [lrange $row 0 2] right [lrange $row 1 3] {
    set left_box  [[$block findInst $left] getBBox]
    set right_box [[$block findInst $right] getBBox]
    set blockage [odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] \
      [$right_box xMin] [$right_box yMax]]
    $blockage setSoft
  }
}

utl::info FLW 962 [format "Partitions: west zone %.3f um, channels %.3f um, east zone %.3f um, spine %.3f um." \
  $west_zone $channel $east_zone $spine]
