# ============================================================================
# finish_fill.tcl
# Filler cells in every empty site
# ============================================================================

source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(FLOW_DIR) route_report.tcl]

# Repair can leave a net without pins, which extraction writes as an
# empty connection list that timers cannot read
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
figure dropped_nets $dropped

filler_placement $::env(FILLER_CELLS)
global_connect
check_placement -verbose

cell_figures
write_figures

write_stage
