# ============================================================================
# ir_drop.tcl : static IR drop of one level per rail
# ============================================================================

set level   $::env(IR_LEVEL)
set result  $::env(IR_RESULT)
set supply  0.70

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib_file $::env(IR_LIBS) {
  read_liberty $lib_file
}
read_db $::env(IR_ODB)
read_spef $::env(IR_SPEF)
set ::clock_tree_built $::env(IR_TREE_BUILT)
read_sdc $::env(IR_SDC)

# The platform leaves M8 and M9 without resistance (PSM-0021). This is the
# value the sign-off tool applies to both.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
if {$::env(IR_VCD) ne ""} {
  read_vcd -scope $::env(IR_VCD_SCOPE) $::env(IR_VCD)
  set activity "workload [file tail $::env(IR_VCD)], scope $::env(IR_VCD_SCOPE)"
} else {
  set_power_activity -input -activity 0.1
  set activity "default: 0.1 transitions per clock cycle at every input, propagated"
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Fixed macro powers: each 64x256 SRAM 4 mW, each 128x64 SRAM 2 mW, and each
# partition instance the total of its own level's run.
set macro_mw [dict create fakeram7_64x256 4.0 fakeram7_128x64 2.0]
if {$::env(IR_PART_RESULT) ne ""} {
  set part_file [open $::env(IR_PART_RESULT)]
  foreach line [split [read $part_file] "\n"] {
    if {[regexp {^total_mw\s+([0-9.eE+-]+)} $line -> value]} {
      dict set macro_mw hzc_part $value
    }
  }
  close $part_file
  if {![dict exists $macro_mw hzc_part]} {
    error "no total_mw in $::env(IR_PART_RESULT)"
  }
}

set cell_mw [expr {1000.0 * [lindex [sta::design_power [sta::cmd_scene]] 3]}]
set macro_count 0
set macro_total 0.0
set macro_library 0.0
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {![$master isBlock]} continue
  set name [$master getName]
  if {![dict exists $macro_mw $name]} {
    error "no power given for macro [get_full_name $inst] ($name)"
  }
  set power [dict get $macro_mw $name]
  set library_mw [expr {1000.0 * [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]

  # PSM adds a user power to the library power of the instance instead of
  # replacing it, so the difference is given to reach the fixed figure.
  set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {($power - $library_mw) / 1000.0}]
  set cell_mw [expr {$cell_mw - $library_mw}]
  set macro_library [expr {$macro_library + $library_mw}]
  set macro_total [expr {$macro_total + $power}]
  incr macro_count
}

# ----------------------------------------------------------------------------
# Drop per rail
# ----------------------------------------------------------------------------
# Sources are the level's supply pins unless bump files are given. IR_VSRC
# is then the files' stem, and each rail reads STEM.NET.vsrc, because a PSM
# source file holds the sites of one net at one voltage.
set work [file rootname $result]
set drop_mv       [dict create]
set worst_at      [dict create]
set source_points [dict create]
foreach net {VDD VSS} {
  set rail_volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set sources    {}
  if {$::env(IR_VSRC) ne ""} {
    set vsrc $::env(IR_VSRC).$net.vsrc
    if {![file readable $vsrc]} {
      error "no bump file $vsrc"
    }
    set sources [list -vsrc $vsrc]

    # PSM takes the rail's voltage from the file, so a wrong value there
    # would shift every node without notice.
    set vsrc_file [open $vsrc]
    set points 0
    while {[gets $vsrc_file line] >= 0} {
      if {[string trim $line] eq ""} continue
      set volts [string trim [lindex [split $line ,] 3]]
      if {![string is double -strict $volts] || abs($volts - $rail_volts) > 1e-6} {
        error "$vsrc: source at $volts V, $net is at $rail_volts V"
      }
      incr points
    }
    close $vsrc_file
    if {$points == 0} {
      error "no sources in $vsrc"
    }
    dict set source_points $net $points
  }

  set_pdnsim_net_voltage -net $net -voltage $rail_volts
  analyze_power_grid -net $net {*}$sources \
    -voltage_file $work.$net.csv -error_file $work.$net.errors

  set worst ""
  set voltages [open $work.$net.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set fields [split $line ,]
    set volts  [lindex $fields end]
    set drop   [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      dict set worst_at $net [format "%s at (%.2f, %.2f) um" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $voltages
  if {$worst eq ""} {
    error "no node voltages for $net"
  }
  dict set drop_mv $net [expr {1000.0 * $worst}]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set out [open $result w]
puts $out [format "level         %s" $level]
puts $out [format "activity      %s" $activity]
puts $out [format "cell_mw       %.3f" $cell_mw]
puts $out [format "macro_mw      %.3f" $macro_total]
puts $out [format "macros        %d (library figure %.3f mW replaced)" $macro_count $macro_library]
puts $out [format "total_mw      %.3f" [expr {$cell_mw + $macro_total}]]
if {$::env(IR_VSRC) eq ""} {
  puts $out "sources       supply pins"
} else {
  puts $out [format "sources       %s (VDD %d points, VSS %d points)" [file tail $::env(IR_VSRC)] \
    [dict get $source_points VDD] [dict get $source_points VSS]]
}
puts $out [format "supply_v      %.3f" $supply]
puts $out [format "VDD_drop_mv   %.3f" [dict get $drop_mv VDD]]
puts $out [format "VSS_drop_mv   %.3f" [dict get $drop_mv VSS]]
puts $out [format "VDD_worst     %s" [dict get $worst_at VDD]]
puts $out [format "VSS_worst     %s" [dict get $worst_at VSS]]
close $out
puts [read [open $result]]
exit 0
