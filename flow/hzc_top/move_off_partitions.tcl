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
# (run 029). In a channel mouth, within 25 um of the die edge, the cells
# on a port net or behind a port buffer stay, since they are the link
# registers and port logic of the pins there. The other cells there go to
# the spine too. Event counters drawn into the register port's mouth left
# half of a count segment there and half in the spine (-379.9 ps, run 029).
set block   [ord::get_db_block]
set margin  [ord::microns_to_dbu 3.0]
set mouth   [ord::microns_to_dbu 25.0]
set die     [$block getDieArea]

set north [[$block findInst u_part0] getBBox]
set south [[$block findInst u_part4] getBBox]
set west  [[$block findInst u_part0] getBBox]
set east  [[$block findInst u_part3] getBBox]
set spine_top    [expr {[$north yMin] - $margin}]
set spine_bottom [expr {[$south yMax] + $margin}]

# Cells on a port net, and behind a port buffer
set port_cells [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set port_cells [$inst getName] 1
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach other [$inst getITerms] {
      set buffered [$other getNet]
      if {![$other isOutputSignal] || $buffered eq "NULL"} continue
      foreach load [$buffered getITerms] {
        dict set port_cells [[$load getInst] getName] 1
      }
    }
  }
}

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
  if {$y < [$die yMin] + $mouth || $y > [$die yMax] - $mouth} {
    set over 0
    foreach part {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7} {
      set part_box [[$block findInst $part] getBBox]
      if {$x >= [$part_box xMin] && $x <= [$part_box xMax] && $y >= [$part_box yMin] && $y <= [$part_box yMax]} {
        set over 1
      }
    }
    if {!$over && [dict exists $port_cells [$inst getName]]} continue
  }

  set to_y [expr {$y > [$north yMin] ? $spine_top : $spine_bottom}]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$to_y - [$master getHeight] / 2}]
  incr moved
}

utl::info FLW 985 "Moved $moved cells off the partitions and channels."
