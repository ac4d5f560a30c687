# ============================================================================
# views_timing.tcl
# Timing model or resolved SDC at one corner
# ============================================================================

# One corner per session, since with several loaded the model of the fast
# corner takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_DATABASE)

# The extraction writes a | divider, so that a / in a flat name stays part
# of the name
set spef $::env(VIEW_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set output $::env(VIEW_OUTPUT)
if {[file extension $output] eq ".lib"} {
  write_timing_model -library_name $::env(VIEW_LIBRARY) $output
} else {
  write_sdc -no_timestamp $output
}
