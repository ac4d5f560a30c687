# ============================================================================
# route_global.tcl
# Global route, repair on its parasitics and antenna diodes
# ============================================================================

source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(FLOW_DIR) route_report.tcl]

read_built_constraints -placement
set_route_adjustments

# The router lists every overflowed edge of its grid, and writes no list
# when there is none
proc overflow_figures {report} {
  set overflow 0
  set edges 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach amount [regexp -all -inline {overflow:[0-9]+} [read $channel]] {
      incr overflow [string range $amount 9 end]
      incr edges
    }
    close $channel
  }
  figure overflow $overflow
  figure overflow_edges $edges
  return $overflow
}

# A run that ends with overflow keeps its database and a map of the
# congestion for diagnosis, and stops the flow
proc stop_on_overflow {report} {
  if {[overflow_figures $report] == 0} return
  cell_figures
  write_figures
  write_db [file rootname [file rootname $::env(STAGE_OUTPUT)]]_overflow.odb
  stage_picture $::env(STAGE_NAME)_congestion {{{Heat Maps/Routing Congestion} true}}
  error "global route overflow of [dict get $::stage_figures overflow] on [dict get $::stage_figures overflow_edges] edges, see $report"
}

# The incremental route has no rounds of its own against congestion: on
# the spare-flop tree it left 10 edges over by one in channel B after
# repair. Such a result is routed again whole.
proc reroute_moved_cells {report} {
  global_route -start_incremental
  detailed_placement
  file delete -force $report
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  if {[overflow_figures $report] > 0} {
    puts "route_global: incremental route overflows, routing again whole"
    file delete -force $report
    global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $report -verbose
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set congestion [stage_file congestion.rpt]
file delete -force $congestion

pin_access
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $congestion -verbose
stop_on_overflow $congestion

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design -match_cell_footprint -slew_margin 10 -cap_margin 10
reroute_moved_cells $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -match_cell_footprint
repair_timing -hold -hold_margin $::env(HOLD_REPAIR_MARGIN) -match_cell_footprint
reroute_moved_cells $congestion
stop_on_overflow $congestion

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS)
check_placement -verbose
reroute_moved_cells $congestion
stop_on_overflow $congestion

# The diodes' cells push neighbours aside, and their nets are rerouted. One
# such net, g_pb[2].wdata[42], came back 0.48 pF long and left -0.79 ns at
# u_prec_buf2's A_DIN[42], so the repairs run once more on the new routes.
estimate_parasitics -global_routing
repair_design -match_cell_footprint -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -match_cell_footprint
repair_timing -hold -hold_margin $::env(HOLD_REPAIR_MARGIN) -match_cell_footprint
reroute_moved_cells $congestion
stop_on_overflow $congestion

# New buffers bring short nets, which the detailed route's rounds repair
# should they break the antenna rule
check_antennas -report_file [stage_file antennas.txt]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
timing_figures
clock_figures
cell_figures
report_wire_length -global_route -summary -file [stage_file wire_length.txt]
write_figures

write_stage
