# ============================================================================
# move_off_partitions.tcl : logic off the partitions and out of channels
# ============================================================================

# Global placement leaves some cells over the partitions (about 800 of
# 50,000) and some in the channels, and the legalizer would put them in the
# nearest rows, often the channel rows. Each such cell that is not a
# repeater is moved straight to the spine edge at its own x right after
# global placement, so that repair sees its wires and the channels keep only
# repeaters. No horizontal layer is free over a partition, so a cell moved to
# an end zone at its own height left its nets across the partition row
# (run 029). The link registers of the pins in the channel mouths go to the
# spine as well. Kept at the die edge they were clocked 90 ps after the
# port mean, and hold repair put chains of 15 buffers on each update input
# (run 036). The channel wire fits the port budget with repeaters.
set block   [ord::get_db_block]
set margin  [ord::microns_to_dbu 3.0]

set north [[$block findInst u_part0] getBBox]
set south [[$block findInst u_part4] getBBox]
set west  [[$block findInst u_part0] getBBox]
set east  [[$block findInst u_part3] getBBox]
set spine_top    [expr {[$north yMin] - $margin}]
set spine_bottom [expr {[$south yMax] + $margin}]

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [regexp {^(BUF|INV|HB)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$west xMin] || $x >= [$east xMax] || ($y >= [$south yMax] && $y <= [$north yMin])} {
    continue
  }
  set to_y [expr {$y > [$north yMin] ? $spine_top : $spine_bottom}]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$to_y - [$master getHeight] / 2}]
  incr moved
}

utl::info FLW 985 "Moved $moved cells off the partitions and channels."
