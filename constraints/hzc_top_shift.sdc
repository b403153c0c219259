# ============================================================================
# hzc_top_shift.sdc : top constraints, scan shift mode
# ============================================================================
# Units: ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Shift runs both clocks at 100 MHz
create_clock -name core   -period 10000 [get_ports clk_core]
create_clock -name regclk -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------
# Shift mode: test mode on, so every reset comes straight from its port
set_case_analysis 1 [get_ports test_mode]

# scan_en stays free in shift, so its paths to every SE pin and clock gate
# are timed for setup and hold.

# The tester holds both resets inactive while it shifts
set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival core]
set register_outside [at_mean_arrival regclk]

# The functional port budgets are kept in shift

# ----------------------------------------------------------------------------
# Clock core: west primitive link
# ----------------------------------------------------------------------------
set prim_inputs [get_ports {prim_valid prim_data[*]}]
set_input_delay  {*}$core_outside -max 610 $prim_inputs
set_input_delay  {*}$core_outside -min 0   $prim_inputs
set_output_delay {*}$core_outside -max 610 [get_ports prim_ready]
set_output_delay {*}$core_outside -min 0   [get_ports prim_ready]

# ----------------------------------------------------------------------------
# Clock core: east result link
# ----------------------------------------------------------------------------
set res_outputs [get_ports {res_valid res_mask0[*] res_mask1[*] res_accept0[*] res_accept1[*] res_tag[*]}]
set_output_delay {*}$core_outside -max 420 $res_outputs
set_output_delay {*}$core_outside -min 0   $res_outputs
set_input_delay  {*}$core_outside -max 420 [get_ports res_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports res_ready]

# ----------------------------------------------------------------------------
# Clock core: south update links
# ----------------------------------------------------------------------------
set upd_inputs  [get_ports {upd?_valid upd?_data[*]}]
set upd_outputs [get_ports {upd?_credit upd_link_up}]
set_input_delay  {*}$core_outside -max 375 $upd_inputs
set_input_delay  {*}$core_outside -min 0   $upd_inputs
set_output_delay {*}$core_outside -max 375 $upd_outputs
set_output_delay {*}$core_outside -min 0   $upd_outputs

# ----------------------------------------------------------------------------
# Clock regclk: north register port
# ----------------------------------------------------------------------------
set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_outside -max 5000 $reg_inputs
set_input_delay  {*}$register_outside -min 0    $reg_inputs
set_output_delay {*}$register_outside -max 5000 $reg_outputs
set_output_delay {*}$register_outside -min 0    $reg_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 15 shift on core and chain 16 on regclk. The tester gets half
# of each shift period.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set test_inputs [get_ports {scan_en test_mode}]

set_input_delay  {*}$core_outside -max 5000 [concat $core_scan_inputs $test_inputs]
set_input_delay  {*}$core_outside -min 0   [concat $core_scan_inputs $test_inputs]
set_output_delay {*}$core_outside -max 5000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs
set_input_delay  {*}$register_outside -max 5000 [get_ports {scan_in[16]}]
set_input_delay  {*}$register_outside -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$register_outside -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$register_outside -min 0    [get_ports {scan_out[16]}]

# scan_en also reaches the regclk chain and clock gates, so the tester's
# budget holds against regclk as well.
set_input_delay  {*}$register_outside -max 5000 -add_delay [get_ports scan_en]
set_input_delay  {*}$register_outside -min 0    -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Crossings between core and regclk
# ----------------------------------------------------------------------------
# The control word and the counter snapshot cross under a four-phase handshake
# whose request and acknowledge pass two-flop synchronizers. A crossing path
# bounded to one core period settles before the synchronized request can
# capture the word, two core cycles or more after it was launched.
set_max_delay 937 -ignore_clock_latency -from [get_clocks regclk] -to [get_clocks core]
set_max_delay 937 -ignore_clock_latency -from [get_clocks core] -to [get_clocks regclk]
# The clocks are asynchronous, so the crossings have no hold relation.
set_false_path -hold -from [get_clocks regclk] -to [get_clocks core]
set_false_path -hold -from [get_clocks core] -to [get_clocks regclk]

# scan_en is timed against each clock at the registers of that clock. Its
# delay against the other clock describes no path of the tester, so those
# pairs are bounded by the shift period in place of the crossing bound.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core] -through [get_ports scan_en] -to [get_clocks regclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks regclk] -through [get_ports scan_en] -to [get_clocks core]
