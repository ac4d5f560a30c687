# ============================================================================
# ulmod_func.sdc
# Functional mode constraints for ulmod
# ============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# Registers by a regular expression over the whole instance name; a name
# that matches nothing stops the read
proc registers_named {expression} {
  set found [get_cells -quiet -regexp $expression]
  if {[llength $found] == 0} {
    error "ulmod_func.sdc: no register matches $expression"
  }
  return $found
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core   -period 9.30  [get_ports clk_core]
create_clock -name clk_sample -period 32.55 [get_ports clk_sample]

set_clock_uncertainty -setup 0.279 [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]
set_clock_uncertainty -setup 0.977 [get_clocks clk_sample]
set_clock_uncertainty -hold  0.050 [get_clocks clk_sample]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# Test mode is off, so the reset synchronizers drive every reset
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraints_dir ulmod_environment.sdc]
source /opt/signoff/sdc.tcl

set core_edge   [at_mean_arrival clk_core]
set sample_edge [at_mean_arrival clk_sample]

# ----------------------------------------------------------------------------
# Stream interface, clk_core
# ----------------------------------------------------------------------------

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]

set_input_delay  {*}$core_edge -max 4.2 $stream_inputs
set_input_delay  {*}$core_edge -min 0.0 $stream_inputs
set_output_delay {*}$core_edge -max 4.2 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports s_axis_tready]

# ----------------------------------------------------------------------------
# Strobe and error flags, clk_core
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_edge -max 4.9 [get_ports sf_strobe]
set_input_delay  {*}$core_edge -min 0.0 [get_ports sf_strobe]
set_output_delay {*}$core_edge -max 4.2 [get_ports {err_flags[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {err_flags[*]}]

# ----------------------------------------------------------------------------
# Front-end interface, clk_sample
# ----------------------------------------------------------------------------

set front_end_outputs [get_ports {fe_iq[*] fe_valid}]

set_output_delay {*}$sample_edge -max 14.6 $front_end_outputs
set_output_delay {*}$sample_edge -min 0.0  $front_end_outputs

# ----------------------------------------------------------------------------
# Scan ports, idle in this mode
# ----------------------------------------------------------------------------

set core_scan_in   {}
set core_scan_out  {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_edge   -max 2.0 [get_ports $core_scan_in]
set_input_delay  {*}$core_edge   -min 0.0 [get_ports $core_scan_in]
set_input_delay  {*}$sample_edge -max 2.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$sample_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_edge   -max 2.0 [get_ports $core_scan_out]
set_output_delay {*}$core_edge   -min 0.0 [get_ports $core_scan_out]
set_output_delay {*}$sample_edge -max 2.0 [get_ports {scan_out[15]}]
set_output_delay {*}$sample_edge -min 0.0 [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_ports [get_ports {rst_core_n rst_sample_n}]

# These delays only tie each reset port to its own clock; the maximum
# delay below is the bound that holds
set_input_delay {*}$core_edge   0.0 [get_ports rst_core_n]
set_input_delay {*}$sample_edge 0.0 [get_ports rst_sample_n]

# Both reset ports are asynchronous and reach only the clears of the reset
# trees' stages and the other domain's reset observer. Bound them to the
# shorter period, without a hold check, since release is resampled.
set_max_delay 9.30 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Output FIFO crossings
# ----------------------------------------------------------------------------

set fifo {u_txout/u_fifo\.}
set bit  {\[[0-9]+\]}
set flop {\$.*}

set write_pointer [registers_named "${fifo}wr_gray${bit}${flop}"]
set write_sync    [registers_named "${fifo}g_wr_sync${bit}\\.u_wr_sync\\.stage1_q${flop}"]
set read_pointer  [registers_named "${fifo}rd_gray${bit}${flop}"]
set read_sync     [registers_named "${fifo}g_rd_sync${bit}\\.u_rd_sync\\.stage1_q${flop}"]
set words         [registers_named "${fifo}mem${bit}${bit}${flop}"]
# The output register is named after txout's fe_iq port, which it drives
set word_capture  [registers_named "u_txout/fe_iq${bit}${flop}"]
set status        [registers_named "${fifo}(read_ready|underrun)${flop}"]
set status_sync   [registers_named "${fifo}u_(ready|underrun)_seen\\.stage1_q${flop}"]

# Gray write pointer into clk_sample. A bound of the shorter period keeps at
# most one pointer step in flight; the synchronizer makes hold moot.
set_max_delay 9.30 -ignore_clock_latency -from $write_pointer -to $write_sync
set_false_path -hold -from $write_pointer -to $write_sync

# Gray read pointer back into clk_core, bounded the same way
set_max_delay 9.30 -ignore_clock_latency -from $read_pointer -to $read_sync
set_false_path -hold -from $read_pointer -to $read_sync

# FIFO words are read in clk_sample only after their write pointer has
# crossed two synchronizer stages, so a bound below the pointer's own
# crossing is enough, and hold cannot fail
set_max_delay 9.30 -ignore_clock_latency -from $words -to $word_capture
set_false_path -hold -from $words -to $word_capture

# Read side ready and underrun status into clk_core, levels that change
# once per reset or error
set_max_delay 9.30 -ignore_clock_latency -from $status -to $status_sync
set_false_path -hold -from $status -to $status_sync
