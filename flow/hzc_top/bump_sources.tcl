# ============================================================================
# bump_sources.tcl : supply bump sites on the top M9 grid
# ============================================================================

set bump_pitch 50.0
set pad_size   16.0
set supply     0.70

read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]

# Strap centres of one net on one layer, in um
proc strap_centres {net layer} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {[$box getDY] > [$box getDX]} {
        lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      } else {
        lappend centres [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $centres]
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Bump arrays
# ----------------------------------------------------------------------------
# Each rail has a square array at the bump pitch, and the VSS array starts at
# the VSS crossing nearest to half a pitch off the VDD array in both
# directions, so that the two rails form a checkerboard over the die. A bump
# lands on a crossing of its own net's M9 and M8 straps. Every such crossing
# under its pad is a source point, because the pad shorts the straps below it.
set columns [expr {int(floor(($die_x - $pad_size) / $bump_pitch - 0.5))}]
set rows    [expr {int(floor(($die_y - $pad_size) / $bump_pitch - 0.5))}]
set start_x [expr {($die_x - ($columns + 0.5) * $bump_pitch) / 2.0}]
set start_y [expr {($die_y - ($rows + 0.5) * $bump_pitch) / 2.0}]

set stem $::env(BUMP_STEM)
set toml [open $::env(BUMP_TOML) w]
foreach net_name {VDD VSS} {
  set net       [$block findNet $net_name]
  set columns_x [strap_centres $net M9]
  set rows_y    [strap_centres $net M8]
  if {[llength $columns_x] == 0 || [llength $rows_y] == 0} {
    utl::error FLW 940 "$net_name has no M8 or M9 straps"
  }
  set shift    [expr {$net_name eq "VSS" ? $bump_pitch / 2.0 : 0.0}]
  set origin_x [nearest $columns_x [expr {$start_x + $shift}]]
  set origin_y [nearest $rows_y    [expr {$start_y + $shift}]]
  set volts    [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set vsrc     [open $stem.$net_name.vsrc w]
  set points   {}
  set bumps    0
  set moved    0.0

  for {set column 0} {$column <= $columns} {incr column} {
    set x     [expr {$origin_x + $column * $bump_pitch}]
    set pad_x [nearest $columns_x $x]
    for {set row 0} {$row <= $rows} {incr row} {
      set y     [expr {$origin_y + $row * $bump_pitch}]
      set pad_y [nearest $rows_y $y]
      set moved [expr {max($moved, abs($pad_x - $x), abs($pad_y - $y))}]
      if {$pad_x < $pad_size / 2.0 || $pad_x > $die_x - $pad_size / 2.0
          || $pad_y < $pad_size / 2.0 || $pad_y > $die_y - $pad_size / 2.0} continue
      incr bumps

      foreach point_x $columns_x {
        if {abs($point_x - $pad_x) > $pad_size / 2.0} continue
        foreach point_y $rows_y {
          if {abs($point_y - $pad_y) > $pad_size / 2.0} continue
          puts $vsrc [format "%.3f, %.3f, 1.0, %.2f" $point_x $point_y $volts]
          lappend points [format {["M9", %.3f, %.3f]} $point_x $point_y]
        }
      }
    }
  }
  close $vsrc
  puts $toml "sources.$net_name = \[[join $points {, }]\]"

  # The strap pitch should divide the bump pitch, so that no bump moves
  if {$moved > 0.01} {
    utl::warn FLW 942 [format "%s bumps moved up to %.3f um onto the straps" $net_name $moved]
  }
  utl::info FLW 941 [format "%s: %d bumps from (%.3f, %.3f) um, %d source points" \
    $net_name $bumps $origin_x $origin_y [llength $points]]
}
close $toml
