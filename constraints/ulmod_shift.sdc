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

# Registers by a regular expression; a name that matches nothing stops the
# read
proc shift_registers {expression} {
  set found [get_cells -quiet -regexp $expression]
  if {[llength $found] == 0} {
    error "ulmod_shift.sdc: no register matches $expression"
  }
  return $found
}

set fifo {u_txout/u_fifo\.}
set bit  {\[[0-9]+\]}
set flop {\$.*}

set write_pointer [shift_registers "${fifo}wr_gray${bit}${flop}"]
set write_sync    [shift_registers "${fifo}g_wr_sync${bit}\\.u_wr_sync\\.stage1_q${flop}"]
set read_pointer  [shift_registers "${fifo}rd_gray${bit}${flop}"]
set read_sync     [shift_registers "${fifo}g_rd_sync${bit}\\.u_rd_sync\\.stage1_q${flop}"]
set words         [shift_registers "${fifo}mem${bit}${bit}${flop}"]
# The output register is named after txout's fe_iq port, which it drives
set word_capture  [shift_registers "u_txout/fe_iq${bit}${flop}"]
set status        [shift_registers "${fifo}(read_ready|underrun)${flop}"]
set status_sync   [shift_registers "${fifo}u_(ready|underrun)_seen\\.stage1_q${flop}"]

# These paths carry no scan data, since each chain stays in its own clock.
# Timed as plain paths, the clk_sample tree's shorter insertion showed as
# hold misses of up to 0.82 ns into the synchronizer first stages. Each
# keeps the functional mode's kind of bound, one shift period without a
# hold check.

# Gray write pointer into its clk_sample synchronizer
set_max_delay 40.0 -ignore_clock_latency -from $write_pointer -to $write_sync
set_false_path -hold -from $write_pointer -to $write_sync

# Gray read pointer into its clk_core synchronizer
set_max_delay 40.0 -ignore_clock_latency -from $read_pointer -to $read_sync
set_false_path -hold -from $read_pointer -to $read_sync

# FIFO words into the clk_sample output register, read only behind the pointer
set_max_delay 40.0 -ignore_clock_latency -from $words -to $word_capture
set_false_path -hold -from $words -to $word_capture

# Ready and underrun levels into their clk_core synchronizers
set_max_delay 40.0 -ignore_clock_latency -from $status -to $status_sync
set_false_path -hold -from $status -to $status_sync

# ----------------------------------------------------------------------------
# Reset levels seen in the other domain
# ----------------------------------------------------------------------------

set core_seen   [shift_registers "${fifo}u_core_seen\\.stage1_q${flop}"]
set sample_seen [shift_registers "${fifo}u_sample_seen\\.stage1_q${flop}"]

# Each reset port is also sampled as a level by a two-stage synchronizer of
# the other clock, as in functional mode. Its input delay names only its own
# clock, so the other clock's longer tree showed as a hold miss of 0.37 ns
# into u_sample_seen. The same bound as the functional mode's applies, one
# shift period without a hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_core_n] -to $core_seen
set_false_path -hold -from [get_ports rst_core_n] -to $core_seen
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_sample_n] -to $sample_seen
set_false_path -hold -from [get_ports rst_sample_n] -to $sample_seen
