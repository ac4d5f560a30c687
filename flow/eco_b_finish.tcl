# ============================================================================
# eco_b_finish.tcl
# Stepping B database, views and checks from the spliced DEF
# ============================================================================

# Timing as sign-off reads it, without the repairs' stepping B margin
set ::final_report 1
source [file join $::env(FLOW_DIR) common.tcl]

# The DEF is read before the stage helpers, whose kit settings need a
# linked design
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)
set block [ord::get_db_block]
source [file join $::env(FLOW_DIR) route_report.tcl]

set out_dir [file dirname $::env(STAGE_OUTPUT)]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

figure antenna_nets [check_antennas]
drt::check_drc -output_file [stage_file drc.rpt]
figure router_violations [violation_count [stage_file drc.rpt]]

# Stepping A's own markers stay (22 on its clock trunks in release 1.0, where
# sign-off's drc passes); a marker that names a net the ECO routed fails
source [file join $::env(FLOW_DIR) eco_markers.tcl]
set eco_markers [eco_router_markers $block [stage_file drc.rpt] $::env(ECO_ROUTED)]
figure eco_router_violations [llength $eco_markers]
if {[llength $eco_markers]} {
  error "eco_b_finish: [llength $eco_markers] router markers on nets that the ECO routed: [join $eco_markers {; }]"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_stage
write_def [file join $out_dir ulmod.def]
write_verilog -remove_cells $::env(FILLER_CELLS) [file join $out_dir ulmod.v]
write_verilog -include_pwr_gnd -remove_cells $::env(FILLER_CELLS) [file join $out_dir ulmod_pwr.v]

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

set spefs [extract_corners $::env(STAGE_OUTPUT) [file join $out_dir ulmod]]
read_built_constraints -placement
read_corner_spefs $spefs

timing_figures
clock_figures
cell_figures
write_figures
