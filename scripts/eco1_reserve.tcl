# ============================================================================
# eco1_reserve.tcl : partition timing reserve for the ECO 1 gate
# ============================================================================

set report $::env(ECO1_REPORT)
set limit  $::env(ECO1_LIMIT_PS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib_file $::env(ECO1_LIBS) {
  read_liberty $lib_file
}
read_db $::env(ECO1_ODB)
read_spef $::env(ECO1_SPEF)

# Clocks are ideal until the database carries a built tree
set ::clock_tree_built $::env(ECO1_TREE_BUILT)
foreach sdc_file [concat $::env(ECO1_SDC) $::env(ECO1_EXTRA_SDC)] {
  read_sdc $sdc_file
}

# ----------------------------------------------------------------------------
# Merge unit objects
# ----------------------------------------------------------------------------
set fields 16
set banks [get_cells -quiet -regexp {u_bank[0-3]\.u_ram\.u_ram}]
if {[llength $banks] != 4} {
  puts "eco1 reserve: found [llength $banks] bank SRAMs instead of 4"
  exit 1
}

set merged [get_cells -quiet -regexp {merged\[[0-9]+\]\$_DFF_P_}]
if {[llength $merged] != 16 * $fields} {
  puts "eco1 reserve: found [llength $merged] merged-word registers instead of [expr {16 * $fields}]"
  exit 1
}

proc output_pin {net} {
  return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

proc is_register {cell} {
  return [expr {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]] > 0}]
}

# Split write selects: four kept nets per field, one per four bits
proc select_drivers {field} {
  set pins {}
  for {set quarter 0} {$quarter < 4} {incr quarter} {
    set net [get_nets -quiet "u_merge.write_select\\\[[expr {4 * $field + $quarter}]\\\]"]
    if {[llength $net] == 0} {
      return {}
    }
    lappend pins [output_pin $net]
  }
  return $pins
}

# ----------------------------------------------------------------------------
# ECO gate delay
# ----------------------------------------------------------------------------
# ECO 1 turns each write select into AO21(field, below, clear), so the gate
# replaces the select driver and drives its net. Its arc from below (A2) is
# timed on a separate copy fed from a port of its own, with the slew of
# below[f] and the load of the select net, so that the design's own nets are
# left as read. The database is never written.
#
# The load is the select net's total capacitance, pins and wire lumped, and
# the margin pairs the later edge at below[f] with the earlier required edge
# at the select. Both are pessimistic for a non-inverting gate on a short net.
set gate_cell $::env(ECO1_GATE_CELL)
set block [ord::get_db_block]
make_instance eco1_probe $gate_cell
set probe_inst [$block findInst eco1_probe]
set probe_in_net  [odb::dbNet_create $block eco1_probe_in]
set probe_out_net [odb::dbNet_create $block eco1_probe_out]
odb::dbBTerm_create $probe_in_net eco1_probe_in
[$probe_inst findITerm A2] connect $probe_in_net
[$probe_inst findITerm Y] connect $probe_out_net

set probe_port [get_ports eco1_probe_in]
set probe_in   [get_pins eco1_probe/A2]
set probe_out  [get_pins eco1_probe/Y]
set_input_delay 0 -clock core $probe_port
set_disable_timing -from A1 -to Y [get_cells eco1_probe]
set_disable_timing -from B -to Y [get_cells eco1_probe]

proc gate_delay {slew_rise slew_fall load} {
  global probe_port probe_in probe_out
  set_input_transition -rise $slew_rise $probe_port
  set_input_transition -fall $slew_fall $probe_port
  set_load $load [get_nets eco1_probe_out]
  set worst 0
  foreach edge {rise fall} {
    set delay [expr {[get_property $probe_out arrival_max_$edge] - [get_property $probe_in arrival_max_$edge]}]
    set worst [expr {max($worst, $delay)}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Fields
# ----------------------------------------------------------------------------
proc manhattan_um {pin_a pin_b} {
  set block [ord::get_db_block]
  set box_a [[sta::sta_to_db_inst [get_cells -of_objects $pin_a]] getBBox]
  set box_b [[sta::sta_to_db_inst [get_cells -of_objects $pin_b]] getBBox]
  set dx [expr {([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2.0}]
  set dy [expr {([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2.0}]
  return [expr {(abs($dx) + abs($dy)) / [$block getDbUnitsPerMicron]}]
}

proc worst_slack {from through} {
  set paths [find_timing_paths -path_delay max -from $from -through $through]
  if {[llength $paths] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set scene [sta::cmd_scene]
set failed 0
set minimum ""
set rows {}
for {set field 0} {$field < $fields} {incr field} {
  set below [get_nets -quiet "u_merge.below\\\[$field\\\]"]
  if {[llength $below] == 0} {
    puts "eco1 reserve: net u_merge.below\[$field\] not found"
    exit 1
  }
  set below_pin [output_pin $below]
  set select_pins [select_drivers $field]
  if {[llength $select_pins] != 4} {
    puts "eco1 reserve: no write select drivers found for field $field"
    exit 1
  }
  set method named

  set bank_slack [worst_slack $banks $below]
  set loop_slack [worst_slack $merged $below]
  if {$bank_slack eq "" || $loop_slack eq ""} {
    puts "eco1 reserve: field $field has no timed path through below\[$field\] from the banks or the merged word"
    exit 1
  }

  set below_arrival [expr {max([get_property $below_pin arrival_max_rise], [get_property $below_pin arrival_max_fall])}]
  set margin ""
  foreach pin $select_pins {
    set required_pin inf
    foreach edge {rise fall} {
      set required [expr {[get_property $pin arrival_max_$edge] + [get_property $pin slack_max_$edge]}]
      set required_pin [expr {min($required_pin, $required)}]
    }
    set load_pin [sta::capacitance_sta_ui [sta::Net_capacitance [get_nets -of_objects $pin] $scene max]]
    set delay_pin [gate_delay [get_property $below_pin slew_max_rise] [get_property $below_pin slew_max_fall] $load_pin]
    set margin_pin [expr {$required_pin - $below_arrival - $delay_pin}]
    if {$margin eq "" || $margin_pin < $margin} {
      set margin $margin_pin
      set select_pin $pin
      set select_required $required_pin
      set select_load $load_pin
      set delay $delay_pin
    }
  }
  set span [manhattan_um $below_pin $select_pin]

  set worst [expr {min($bank_slack, $loop_slack, $margin)}]
  if {$minimum eq "" || $worst < $minimum} {
    set minimum $worst
    set worst_field $field
    set worst_select $select_pin
    set worst_path [expr {$worst == $margin ? "ECO gate" : ($worst == $bank_slack ? "bank read" : "forwarding loop")}]
  }
  lappend rows [format "%5d %10.1f %10.1f %10.1f %10.1f %8.1f %8.1f %7.1f %10.1f  %s (%s, %s)" \
    $field $bank_slack $loop_slack $below_arrival $select_required $select_load $span $delay $margin \
    [get_full_name $select_pin] [get_property [get_cells -of_objects $select_pin] ref_name] $method]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set verdict PASS
if {$minimum < $limit} {
  set verdict FAIL
  set failed 1
}

set file [open $report w]
puts $file "ECO 1 reserve at the slow corner, [file tail $::env(ECO1_ODB)], gate $gate_cell (A2 to Y), times in ps"
puts $file [format "%5s %10s %10s %10s %10s %8s %8s %7s %10s  %s" \
  field "bank" "loop" "below arr" "select req" "load fF" "span um" "gate" "eco" "select driver"]
foreach row $rows {
  puts $file $row
}
puts $file [format "eco1 reserve: minimum %.1f ps (field %d, %s), limit %s ps  %s" \
  $minimum $worst_field $worst_path $limit $verdict]
close $file

set paths_file [file rootname $report].paths
report_checks -path_delay max -from $banks -through [get_nets "u_merge.below\\\[$worst_field\\\]"] \
  -fields {slew cap input_pins fanout} -digits 1 > $paths_file
report_checks -path_delay max -from $merged -through [get_nets "u_merge.below\\\[$worst_field\\\]"] \
  -fields {slew cap input_pins fanout} -digits 1 >> $paths_file
report_checks -path_delay max -through $worst_select \
  -fields {slew cap input_pins fanout} -digits 1 >> $paths_file
report_parasitic_annotation -report_unannotated >> $paths_file

puts [read [open $report]]
if {$failed} {
  puts "eco1 reserve: below the limit of $limit ps"
  exit 1
}
exit 0
