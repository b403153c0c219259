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
# The workload SAIF sets the registers, clock gates, macro outputs and input
# ports that it names, and the timer propagates the rest. A file that sets
# too few register outputs fails the run, because the timer's default input
# activity would then decide the cell power.
set saif       $::env(IR_SAIF)
set saif_scope $::env(IR_SAIF_SCOPE)
if {$saif eq "" || ![file readable $saif]} {
  error "no workload activity file '$saif'"
}
read_saif -scope $saif_scope $saif

with_output_to_variable annotation { report_activity_annotation }
if {![regexp {saif\s+(\d+)} $annotation -> saif_pins]} {
  set saif_pins 0
}

# Macro outputs
# The timer starts activity only at the timing graph's roots and at Liberty
# register outputs, so a macro output passes on none of the activity set on
# it. In this session each driven macro output hands its net to a new input
# port that takes the SAIF's figures, which makes the net a root.
set duration       ""
set timescale_ps   1.0
set macro_activity [dict create]
set scope_depth    [llength [split $saif_scope /]]
set saif_path      {}
set saif_file      [open $saif]
while {[gets $saif_file line] >= 0} {
  if {[regexp {^\s*\(INSTANCE (\S+)\s*$} $line -> name]} {
    lappend saif_path $name
  } elseif {[regexp {^\s*\(NET\s*$} $line]} {
    lappend saif_path ""
  } elseif {[regexp {^\s*\)\s*$} $line]} {
    set saif_path [lrange $saif_path 0 end-1]
  } elseif {[regexp {^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)} $line -> pin high toggles]} {
    if {[llength $saif_path] == $scope_depth + 2 && [join [lrange $saif_path 0 end-2] /] eq $saif_scope} {
      dict set macro_activity "[lindex $saif_path end-1]/[string map {\\ {}} $pin]" [list $high $toggles]
    }
  } elseif {[regexp {^\(TIMESCALE (\d+) ?([a-z]+)\)} $line -> multiplier unit]} {
    set timescale_ps [expr {$multiplier * [dict get {fs 0.001 ps 1.0 ns 1000.0 us 1e6} $unit]}]
  } else {
    regexp {^\(DURATION (\d+)\)} $line -> duration
  }
}
close $saif_file

set clock_period_ps ""
foreach clock [all_clocks] {
  set period [expr {1e12 * [sta::time_ui_sta [get_property $clock period]]}]
  if {$clock_period_ps eq "" || $period < $clock_period_ps} {
    set clock_period_ps $period
  }
}

set macro_outputs 0
set macro_set     0
foreach inst [get_cells *] {
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    incr macro_outputs
    set key [get_full_name $pin]
    if {$duration eq "" || ![dict exists $macro_activity $key]} continue
    lassign [dict get $macro_activity $key] high toggles

    set port "macro_output_$macro_set"
    make_port $port input
    disconnect_pin [get_full_name $net] $pin
    connect_pin [get_full_name $net] [get_ports $port]
    set_power_activity -input_ports [get_ports $port] \
      -activity [expr {$toggles * $clock_period_ps / ($duration * $timescale_ps)}] \
      -duty [expr {double($high) / $duration}]
    incr macro_set
  }
}

# Registers
set register_outputs 0
set register_set     0
foreach cell [all_registers -cells] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    incr register_outputs
    if {[lindex [get_property $pin activity] 2] eq "saif"} {
      incr register_set
    }
  }
}
set register_pct [expr {$register_outputs == 0 ? 0.0 : 100.0 * $register_set / $register_outputs}]
set activity [format "workload %s (scope %s), %d pins: %d of %d register outputs (%.1f%%), %d of %d macro outputs" \
  [file tail $saif] $saif_scope $saif_pins $register_set $register_outputs $register_pct $macro_set $macro_outputs]
puts "activity: $activity"
if {$register_pct < $::env(IR_MIN_ANNOTATED_PCT)} {
  error [format "activity file sets %.1f%% of the register outputs, below %s%%" $register_pct $::env(IR_MIN_ANNOTATED_PCT)]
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
