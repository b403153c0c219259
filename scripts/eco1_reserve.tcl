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

# The buffers behind the write select are removed at floorplan and the net
# loses its name. Its driver is then found from the field's select register as
# the first gate whose fanout reaches all 16 bits of the field and whose
# inputs do not depend on the read data.
proc select_driver {field} {
  set named [get_nets -quiet "u_merge.replace\\\[$field\\\]"]
  if {[llength $named]} {
    return [list [output_pin $named] named]
  }

  set data_bits {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend data_bits [get_full_name [get_pins "merged\\\[[expr {16 * $field + $bit}]\\\]\$_DFF_P_/D"]]
  }
  set select_register [get_cells "u_merge.merge_field\\\[$field\\\]\$_DFF_P_"]
  set front [get_pins -of_objects $select_register -filter "direction == output"]
  for {set level 1} {$level <= 3} {incr level} {
    set next {}
    foreach pin $front {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[is_register $cell]} continue
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          set reached [lmap end [get_fanout -flat -endpoints_only -from $out] {get_full_name $end}]
          set covered 1
          foreach bit $data_bits {
            if {[lsearch -exact $reached $bit] < 0} {
              set covered 0
              break
            }
          }
          set sources [lmap start [get_fanin -flat -startpoints_only -to $out] {get_full_name $start}]
          set data_source [expr {[lsearch -regexp $sources {^(merged\[|u_bank[0-3]\.u_ram\.u_ram/)}] >= 0}]
          if {$covered && !$data_source} {
            return [list $out traced]
          }
          lappend next $out
        }
      }
    }
    set front $next
  }
  return [list "" none]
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
  lassign [select_driver $field] select_pin method
  if {$select_pin eq ""} {
    puts "eco1 reserve: no write select driver found for field $field"
    exit 1
  }

  set bank_slack [worst_slack $banks $below]
  set loop_slack [worst_slack $merged $below]
  if {$bank_slack eq "" || $loop_slack eq ""} {
    puts "eco1 reserve: field $field has no timed path through below\[$field\] from the banks or the merged word"
    exit 1
  }

  set below_arrival [expr {max([get_property $below_pin arrival_max_rise], [get_property $below_pin arrival_max_fall])}]
  set select_required inf
  foreach edge {rise fall} {
    set required [expr {[get_property $select_pin arrival_max_$edge] + [get_property $select_pin slack_max_$edge]}]
    set select_required [expr {min($select_required, $required)}]
  }
  set select_net  [get_nets -of_objects $select_pin]
  set select_load [sta::capacitance_sta_ui [sta::Net_capacitance $select_net $scene max]]
  set delay [gate_delay [get_property $below_pin slew_max_rise] [get_property $below_pin slew_max_fall] $select_load]
  set margin [expr {$select_required - $below_arrival - $delay}]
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
