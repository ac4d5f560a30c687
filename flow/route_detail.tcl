# ============================================================================
# route_detail.tcl
# Detailed route on Metal1 to Metal5 with antenna rounds
# ============================================================================

source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(FLOW_DIR) route_report.tcl]

if {![grt::have_routes]} {
  error "$::env(STAGE_INPUT) holds no global route"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set violations [stage_file drc.rpt]
set route_options [list \
  -output_drc $violations \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1]

detailed_route {*}$route_options

# Each antenna round reroutes the nets that got a diode
set rounds 0
while {[check_antennas] && $rounds < $::env(ANTENNA_ITERATIONS)} {
  repair_antennas $::env(ANTENNA_CELL) -allow_congestion
  detailed_route {*}$route_options
  incr rounds
}
figure antenna_rounds $rounds

# The routed database is written before anything else can stop the stage.
# Extraction drops the router's patches, so it comes after.
write_stage

check_antennas -report_file [stage_file antennas.txt]
figure router_violations [violation_count $violations]
figure antenna_nets [check_antennas]
cell_figures

# Violations the router leaves stay in the database for sign-off's routing
# check to count, so that the rest of the layout can still be judged
if {[dict get $::stage_figures router_violations] > 0} {
  puts "route_detail: [dict get $::stage_figures router_violations] violations remain, see $violations"
}

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

set spefs [extract_corners $::env(STAGE_OUTPUT) [stage_file extracted]]
read_built_constraints -placement
read_corner_spefs $spefs

timing_figures
clock_figures
write_figures

stage_picture $::env(STAGE_NAME) {{Nets/Power false} {Nets/Ground false}}
