# ============================================================================
# pull_outliers.tcl : logic left far from its nets pulled back
# ============================================================================

# Gathering moves the count and register file flops into the spine but not
# the gates that they feed. Global placement had spread those into the empty
# corners of the end zones, up to 500 um from the flops (the register read
# select of run 042, whose nets then crossed the north row through repeater
# chains and read up to 792 ps of slew at sign-off). Each gate farther than
# OUTLIER_DISTANCE_UM from the mean of its nets' centres goes there, or to
# the spine edge if that lies over a partition. A few passes let a group of
# such gates follow each other.
set block     [ord::get_db_block]
set limit     [ord::microns_to_dbu $::env(OUTLIER_DISTANCE_UM)]
set margin    [ord::microns_to_dbu 3.0]
set north_y   [[[$block findInst u_part0] getBBox] yMin]
set south_y   [[[$block findInst u_part4] getBBox] yMax]
set west_edge [[[$block findInst u_part0] getBBox] xMin]
set east_edge [[[$block findInst u_part3] getBBox] xMax]

proc net_centre {net inst} {
  set sum_x 0
  set sum_y 0
  set pins  0
  foreach other [$net getITerms] {
    if {[$other getInst] eq $inst} continue
    lassign [$other getAvgXY] found x y
    if {!$found} continue
    incr sum_x $x
    incr sum_y $y
    incr pins
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    incr sum_x $x
    incr sum_y $y
    incr pins
  }
  if {$pins == 0} {
    return {}
  }
  return [list [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
  set pulled 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![$master isCore]} continue
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|BUF|INV|HB|TAP|FILL|DECAP|TIE)} [$master getName]]} continue

    set sum_x 0
    set sum_y 0
    set nets  0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set centre [net_centre $net $inst]
      if {$centre eq ""} continue
      incr sum_x [lindex $centre 0]
      incr sum_y [lindex $centre 1]
      incr nets
    }
    if {$nets == 0} continue

    set box  [$inst getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    set to_x [expr {$sum_x / $nets}]
    set to_y [expr {$sum_y / $nets}]
    if {abs($to_x - $x) + abs($to_y - $y) <= $limit} continue

    if {$to_x > $west_edge && $to_x < $east_edge && ($to_y > $north_y || $to_y < $south_y)} {
      set to_y [expr {$to_y > $north_y ? $north_y - $margin : $south_y + $margin}]
    }
    $inst setLocation [expr {$to_x - [$master getWidth] / 2}] [expr {$to_y - [$master getHeight] / 2}]
    incr pulled
  }
  utl::info FLW 986 "Pass $pass pulled $pulled logic cells to the centre of their nets."
  if {$pulled == 0} break
}
