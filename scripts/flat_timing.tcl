# ============================================================================
# flat_timing.tcl : flat setup and hold across both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist and parasitics of one level (openroad)
# ----------------------------------------------------------------------------
if {$::env(FLAT_STEP) eq "parasitics"} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib_file $::env(FLAT_LIBS) {
    read_liberty $lib_file
  }
  read_db $::env(FLAT_ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Parasitics under the database's own net names, for sessions on the
  # database
  if {$::env(FLAT_RCX_RULES) ne ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLAT_RCX_RULES)
    write_spef $::env(FLAT_DB_SPEF)
  } else {
    # Clock wires are routed on M5 and above, so their estimate takes M5's
    # resistance and not the platform's default of about 51 ohm/um.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $::env(FLAT_DB_SPEF)
  }

  # A net named like an instance (the scan enable tree does this) makes its
  # SPEF nodes read as that instance's pins, so sta drops its parasitics.
  # Such nets get a suffix in the netlist and SPEF written for sta.
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
    }
  }

  if {$::env(FLAT_RCX_RULES) ne ""} {
    write_spef $::env(FLAT_SPEF)
  } else {
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  }

  # Physical-only cells have no Liberty view
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $::env(FLAT_NETLIST)
  exit 0
}

# ----------------------------------------------------------------------------
# Flat design (sta)
# ----------------------------------------------------------------------------
set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)

foreach lib_file $::env(FLAT_LIBS) {
  read_liberty $lib_file
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hzc_top

read_spef $::env(FLAT_TOP_SPEF)
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PART_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Clocks are ideal until the databases carry a built tree
set ::clock_tree_built $::env(FLAT_CLOCK_TREE_BUILT)
read_sdc $::env(FLAT_SDC)

# The top SDC has no SRAM, so the partition's SRAM derates are repeated here.
# Their views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_*]

foreach sdc_file $::env(FLAT_EXTRA_SDC) {
  read_sdc $sdc_file
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Setup is judged at the slow corner and hold at both
set sides {min}
if {$corner eq "slow"} {
  set sides {max min}
}

set failed 0
set summary [open $report w]
puts $summary [format "%-8s %-6s %-6s %12s %12s %10s %14s %14s" \
  mode corner check "wns (ps)" "tns (ps)" endpoints "top wns (ps)" "part wns (ps)"]
foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst   [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total   [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]

  # Worst slack at endpoints in the top's own logic and inside the partitions
  set region_worst [dict create top inf part inf]
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || $slack eq "INF"} continue
    set region [expr {[string match u_part?/* [get_full_name $pin]] ? "part" : "top"}]
    if {$slack < [dict get $region_worst $region]} {
      dict set region_worst $region $slack
    }
  }

  set verdict PASS
  if {$worst < 0} {
    set verdict FAIL
    set failed 1
  }
  puts $summary [format "%-8s %-6s %-6s %12.1f %12.1f %10d %14.1f %14.1f  %s" \
    $mode $corner $check $worst $total $failing \
    [dict get $region_worst top] [dict get $region_worst part] $verdict]
}
close $summary

# Paths behind the figures
set paths_file [file rootname $report].paths
close [open $paths_file w]
foreach side $sides {
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins} -digits 1 >> $paths_file
}
report_parasitic_annotation >> $paths_file

puts [read [open $report]]
if {$failed} {
  puts "flat timing: negative slack in mode $mode at corner $corner"
  exit 1
}
exit 0
