# ============================================================================
# ulmod_shift.sdc
# Scan shift mode constraints for ulmod
# ============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks come from the tester at the shift rate, in phase
create_clock -name clk_core   -period 40.0 [get_ports clk_core]
create_clock -name clk_sample -period 40.0 [get_ports clk_sample]

set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Test mode is held for the whole test, so the reset synchronizers pass the
# reset ports straight to the registers
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraints_dir ulmod_environment.sdc]
source /opt/signoff/sdc.tcl

set core_edge   [at_mean_arrival clk_core]
set sample_edge [at_mean_arrival clk_sample]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_edge   -max 8.0 [get_ports $core_scan_in]
set_input_delay  {*}$core_edge   -min 0.0 [get_ports $core_scan_in]
set_input_delay  {*}$sample_edge -max 8.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$sample_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_edge   -max 8.0 [get_ports $core_scan_out]
set_output_delay {*}$core_edge   -min 0.0 [get_ports $core_scan_out]
set_output_delay {*}$sample_edge -max 8.0 [get_ports {scan_out[15]}]
set_output_delay {*}$sample_edge -min 0.0 [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Functional ports, held by the tester
# ----------------------------------------------------------------------------

set core_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid sf_strobe rst_core_n}]
set core_outputs [get_ports {s_axis_tready err_flags[*]}]
set sample_outputs [get_ports {fe_iq[*] fe_valid}]

set_input_delay  {*}$core_edge   -max 8.0 $core_inputs
set_input_delay  {*}$core_edge   -min 0.0 $core_inputs
set_input_delay  {*}$sample_edge -max 8.0 [get_ports rst_sample_n]
set_input_delay  {*}$sample_edge -min 0.0 [get_ports rst_sample_n]
set_output_delay {*}$core_edge   -max 8.0 $core_outputs
set_output_delay {*}$core_edge   -min 0.0 $core_outputs
set_output_delay {*}$sample_edge -max 8.0 $sample_outputs
set_output_delay {*}$sample_edge -min 0.0 $sample_outputs

# ----------------------------------------------------------------------------
# Output FIFO crossings
# ----------------------------------------------------------------------------

# The pointers, status flags and words that cross between the two clocks
# carry no scan data: each chain stays in its own clock. They keep the
# functional mode's kind of bound, one shift period without a hold check,
# since in shift their captures are synchronizer first stages and words
# that the chains do not read. Timed as plain paths, the clk_sample tree's
# shorter insertion showed as hold misses of up to 0.82 ns into them.
set fifo {u_txout/u_fifo\.}
set bit  {\[[0-9]+\]}
set flop {\$.*}

foreach {from to} [list \
  "${fifo}wr_gray${bit}${flop}" "${fifo}g_wr_sync${bit}\\.u_wr_sync\\.stage1_q${flop}" \
  "${fifo}rd_gray${bit}${flop}" "${fifo}g_rd_sync${bit}\\.u_rd_sync\\.stage1_q${flop}" \
  "${fifo}mem${bit}${bit}${flop}" "${fifo}fe_iq${bit}${flop}" \
  "${fifo}(read_ready|underrun)${flop}" "${fifo}u_(ready|underrun)_seen\\.stage1_q${flop}"] {
  set from_cells [get_cells -quiet -regexp $from]
  set to_cells   [get_cells -quiet -regexp $to]
  if {[llength $from_cells] == 0 || [llength $to_cells] == 0} {
    error "ulmod_shift.sdc: no register matches $from or $to"
  }
  set_max_delay 40.0 -ignore_clock_latency -from $from_cells -to $to_cells
  set_false_path -hold -from $from_cells -to $to_cells
}
