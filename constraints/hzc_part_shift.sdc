# ============================================================================
# hzc_part_shift.sdc : partition constraints, scan shift mode
# ============================================================================
# Units: ps and fF.

# ----------------------------------------------------------------------------
# Clock core
# ----------------------------------------------------------------------------
# Shift runs at 100 MHz
create_clock -name core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks core]
set_clock_uncertainty -hold 8 [get_clocks core]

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

# The SRAM views are typical only, so their arcs carry a 10% derate. Their
# setup and hold checks are raised by 10% at both ends of the range, since a
# shorter check would give less margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_*]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------
# scan_en stays free in shift, so its paths to every SE pin and clock gate
# are timed for setup and hold.

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The functional budgets are kept in shift, where they leave over 9 ns to the
# top's side of each hop.
set input_budget  700
set output_budget 650

# Request link
set_input_delay  {*}$outside -max $input_budget  [get_ports {req_valid req_data[*]}]
set_input_delay  {*}$outside -min 0              [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports req_credit]
set_output_delay {*}$outside -min 0              [get_ports req_credit]

# Response link
set_output_delay {*}$outside -max $output_budget [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -min 0              [get_ports {rsp_valid rsp_data[*]}]
set_input_delay  {*}$outside -max $input_budget  [get_ports rsp_credit]
set_input_delay  {*}$outside -min 0              [get_ports rsp_credit]

# Update link
set_input_delay  {*}$outside -max $input_budget  [get_ports {upd_valid upd_data[*]}]
set_input_delay  {*}$outside -min 0              [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports upd_credit]
set_output_delay {*}$outside -min 0              [get_ports upd_credit]

# Maximum replies and lowering reports
set_output_delay {*}$outside -max $output_budget [get_ports pmx_*]
set_output_delay {*}$outside -min 0              [get_ports pmx_*]

# Partition index, tied at the top but still captured in a flop
set_input_delay  {*}$outside -max $input_budget  [get_ports {req_part_index[*]}]
set_input_delay  {*}$outside -min 0              [get_ports {req_part_index[*]}]

# Reset from the top's reset pipeline, registered at the pin like any input
set_input_delay  {*}$outside -max $input_budget  [get_ports rst_n]
set_input_delay  {*}$outside -min 0              [get_ports rst_n]

# Scan
set_input_delay  {*}$outside -max $input_budget  [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0              [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0              [get_ports {scan_out[*]}]
