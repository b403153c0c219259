# ============================================================================
# sram_clock.tcl : SRAM clock pins off and back on the tree
# ============================================================================
# The SRAM clock pins leave the core clock net before the tree is built, so
# the tree builder balances the flops alone, and rejoin it after on a short
# branch of their own that clocks them ahead of the flops.

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![string match "fakeram7_*" [[$inst getMaster] getName]]} continue
    lappend pins [$inst findITerm clk]
  }
  return $pins
}

proc sram_clock_detach {} {
  set pins [sram_clock_pins]
  foreach pin $pins {
    set ::sram_clock_root [[$pin getNet] getName]
    $pin disconnect
  }
  puts "sram_clock: [llength $pins] SRAM clock pins taken off $::sram_clock_root"
}

# Late arrival of the rising edge in ps, the slow corner's where several
# corners are loaded
proc sram_clock_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
}

proc sram_clock_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Own branch from the clock port: a trunk buffer at the port, a buffer at
# the centre of the SRAMs and a buffer beside each SRAM. The flop tree's
# insertion is longer by several buffer stages, so the SRAM edges arrive
# early. With the trunk buffer driving the SRAM buffers directly, about
# 300 um of wire gave 366 ps of slew at their inputs (run 029).
proc sram_clock_attach {buffer_master corner} {
  set block [ord::get_db_block]
  set root [$block findNet $::sram_clock_root]
  set port [lindex [$root getBTerms] 0]
  set port_box [[lindex [$port getBPins] 0] getBBox]

  set trunk [odb::dbNet_create $block sram_clock_trunk]
  $trunk setSigType CLOCK
  sram_clock_buffer sram_clock_trunk_buffer $buffer_master [$port_box xMin] [$port_box yMax] $root $trunk

  set sum_x 0
  set sum_y 0
  foreach pin [sram_clock_pins] {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count  [llength [sram_clock_pins]]
  set centre [odb::dbNet_create $block sram_clock_centre]
  $centre setSigType CLOCK
  sram_clock_buffer sram_clock_centre_buffer $buffer_master \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}] $trunk $centre

  set index 0
  foreach pin [sram_clock_pins] {
    lassign [$pin getAvgXY] found x y
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    sram_clock_buffer sram_clock_buffer_$index $buffer_master $x $y $centre $net
    $pin connect $net
    incr index
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement

  # Offsets as built
  set mean [mean_clock_arrival core $corner]
  foreach pin [sram_clock_pins] {
    set pin_name "[[$pin getInst] getName]/clk"
    set arrival [sram_clock_arrival $pin_name]
    puts [format "sram_clock: %-28s %6.1f ps, %5.1f ps before the flop mean of %.1f ps" \
      $pin_name $arrival [expr {$mean - $arrival}] $mean]
  }
}
