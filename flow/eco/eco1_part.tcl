# ============================================================================
# eco1_part.tcl : ECO 1 write-select gates on the routed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_START_ODB)
read_spef $::env(ECO1_START_SPEF)
source $::env(PLATFORM_DIR)/setRC.tcl

# The routed partition's flow SDC holds a 600 ps budget through the field
# compares, which kept the time that this gate now takes. The ECO is timed,
# and its flow SDC written, from the project constraints alone, as sign-off
# reads them.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

set db    [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc named_net {name index} {
  set net [[ord::get_db_block] findNet "$name\\\[$index\\\]"]
  if {$net eq "NULL"} {
    error "eco1: net $name\[$index\] not found"
  }
  return $net
}

# A select input must come straight from a register's inverted output,
# because the gate below is derived for that polarity.
proc inverted_register_net {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
    error "eco1: [$net getName] is not driven by a register QN"
  }
  return $net
}

proc flavour_of {master_name} {
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    error "eco1: no threshold flavour in $master_name"
  }
  return $flavour
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco1: master $name not found"
  }
  return $master
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# ============================================================================
# Write selects and field compares
# ============================================================================
# Each field f has four kept selects u_merge.write_select[4f+q], each a NAND2
# of two inverted register outputs: the field's clear, shared by its four
# selects, and the select's own field decode. The field compare is the kept
# net u_merge.below[f].
set fields   16
set quarters 4
set selects  {}

for {set field 0} {$field < $fields} {incr field} {
  set below [named_net u_merge.below $field]
  if {[driver_of $below] eq "NULL"} {
    error "eco1: u_merge.below\[$field\] has no driver"
  }

  set gates {}
  set shared {}
  for {set quarter 0} {$quarter < $quarters} {incr quarter} {
    set select [named_net u_merge.write_select [expr {$quarters * $field + $quarter}]]
    set gate   [[driver_of $select] getInst]
    set master [[$gate getMaster] getName]
    if {![string match NAND2* $master]} {
      error "eco1: [$select getName] is driven by $master, not a NAND2"
    }
    set inputs [input_nets $gate]
    if {$quarter == 0} {
      set shared $inputs
    } else {
      set common {}
      foreach net $shared {
        if {$net in $inputs} {
          lappend common $net
        }
      }
      set shared $common
    }
    lappend gates [list $select $gate $inputs]
  }
  if {[llength $shared] != 1} {
    error "eco1: the selects of field $field share [llength $shared] input nets instead of one"
  }
  set clear_n [inverted_register_net [lindex $shared 0]]

  set quarter 0
  foreach entry $gates {
    lassign $entry select gate inputs
    set decode_n [lindex $inputs [expr {[lindex $inputs 0] eq $clear_n ? 1 : 0}]]
    lappend selects [list $field $quarter $below $select $gate $clear_n [inverted_register_net $decode_n]]
    incr quarter
  }
}
puts "eco1: [llength $selects] write selects in $fields fields"

# ============================================================================
# Placement before the change
# ============================================================================
# Filler and decap cells are taken out for the new cells and placed again
# after routing, as the flow does. Every other cell keeps its place.
set fill_masters {}
foreach pattern $::env(FILL_CELLS) {
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[string match $pattern [$master getName]]} {
        lappend fill_masters [$master getName]
      }
    }
  }
}
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco1: $fillers filler and decap cells removed"

set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# ============================================================================
# Gates
# ============================================================================
# write_select = clear || (decode && below) becomes
# OAI21(A1 = decode_n, A2 = below_n, B = clear_n), with below_n from one new
# inverter per field. The OAI21 starts at its NAND2's place and the inverter
# between the compare's driver and the field's selects.
global_route -start_incremental

set new_insts {}
set touched_nets {}
set removed {}

for {set field 0} {$field < $fields} {incr field} {
  set rows [lsearch -all -inline -index 0 $selects $field]
  set below [lindex $rows 0 2]
  set below_driver [[driver_of $below] getInst]

  set inverter_master [find_master INVx1_ASAP7_75t_[flavour_of [[$below_driver getMaster] getName]]]
  set below_n  [odb::dbNet_create $block "u_merge.eco1_below_n_$field"]
  set inverter [odb::dbInst_create $block $inverter_master "u_merge.eco1_below_inverter_$field"]
  connect $inverter A $below
  connect $inverter Y $below_n
  lappend new_insts $inverter
  lappend touched_nets $below $below_n

  set x_sum [lindex [$below_driver getLocation] 0]
  set y_sum [lindex [$below_driver getLocation] 1]
  foreach row $rows {
    lassign $row field quarter below select gate clear_n decode_n
    lassign [$gate getLocation] x y
    set orient    [$gate getOrient]
    set gate_name [$gate getName]
    set oai_master [find_master OAI21x1_ASAP7_75t_[flavour_of [[$gate getMaster] getName]]]

    odb::dbInst_destroy $gate
    lappend removed $gate_name
    set oai [odb::dbInst_create $block $oai_master "u_merge.eco1_select_${field}_$quarter"]
    connect $oai A1 $decode_n
    connect $oai A2 $below_n
    connect $oai B  $clear_n
    connect $oai Y  $select
    $oai setOrient $orient
    $oai setLocation $x $y
    $oai setPlacementStatus PLACED
    lappend new_insts $oai
    lappend touched_nets $select $clear_n $decode_n

    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  $inverter setLocation [expr {$x_sum / 5}] [expr {$y_sum / 5}]
  $inverter setPlacementStatus PLACED
}
set touched_nets [lsort -unique $touched_nets]
puts "eco1: [llength $new_insts] cells added, [llength $removed] removed"
puts "eco1: removed [join $removed { }]"

global_connect
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "eco1: [$inst getName]/[[$iterm getMTerm] getName] is not connected to a supply"
    }
  }
}

# ============================================================================
# Legalization
# ============================================================================
# Every cell that was there before is locked, so that only new cells move.
set unlocked {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_place $name]} continue
  if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [dict get $start_place $name]} {
    incr moved
  }
}
puts "eco1: $moved existing cells moved"
if {$moved > 0} {
  error "eco1: legalization moved $moved existing cells"
}

estimate_parasitics -placement
report_checks -path_delay max -through [get_nets u_merge.eco1_below_n_*] -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Routing
# ============================================================================
# Every signal net loses its wires and keeps its guide, and the changed
# nets get new guides. Routes that kept the untouched nets' wires stopped on
# DRT-1231 at unchanged pins near the change (run 050), and those that held
# them as special wires left corner spacing violations against them (run
# 048). The supply nets keep their special wires.
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr signal_nets
  }
}
global_route -end_incremental
puts "eco1: $signal_nets signal nets to route, [llength $touched_nets] of them changed"

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco1_drc.rpt \
               -output_maze $::env(RESULTS_DIR)/6_eco1_maze.log \
               -verbose 1

foreach net $touched_nets {
  if {[$net getWire] eq "NULL"} {
    error "eco1: [$net getName] has no route"
  }
}

set antenna_nets [check_antennas]
puts "eco1: $antenna_nets nets break the antenna rules"

# ============================================================================
# Fill and output
# ============================================================================
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {![design_is_routed]} {
  error "eco1: the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
