# ============================================================================
# exception_paths.tcl : path-delay exceptions through a port match paths
# ============================================================================

foreach lib_file $::env(EXC_LIBS) {
  read_liberty $lib_file
}
read_verilog $::env(EXC_NETLIST)
link_design $::env(EXC_TOP)

set ::clock_tree_built 0
foreach sdc_file $::env(EXC_SDC) {
  read_sdc $sdc_file
}

# Every set_max_delay with -through in the files is found again as text and
# its -from, -through and -to lists are searched for a timed path.
set checked 0
set failed  0
foreach sdc_file $::env(EXC_SDC) {
  set file [open $sdc_file]
  set line_number 0
  foreach line [split [read $file] "\n"] {
    incr line_number
    if {![regexp {^\s*set_max_delay\s} $line] || ![string match *-through* $line]} continue
    if {![regexp -- {-from\s+(\[[^]]*\])} $line -> from]
        || ![regexp -- {-through\s+(\[[^]]*\])} $line -> through]
        || ![regexp -- {-to\s+(\[[^]]*\])} $line -> to]} {
      puts "FAIL  [file tail $sdc_file]:$line_number: no -from, -through and -to lists"
      set failed 1
      continue
    }
    set paths [find_timing_paths -path_delay max -from [subst $from] -through [subst $through] \
                 -to [subst $to] -group_path_count 1]
    incr checked
    if {[llength $paths] == 0} {
      puts "FAIL  [file tail $sdc_file]:$line_number: no path from $from through $through to $to"
      set failed 1
    } else {
      set path [lindex $paths 0]
      puts [format "PASS  %s:%d: %s, slack %.1f ps" [file tail $sdc_file] $line_number \
              [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
  close $file
}

if {$checked == 0 && !$failed} {
  puts "FAIL  no set_max_delay with -through in $::env(EXC_SDC)"
  set failed 1
}
exit $failed
