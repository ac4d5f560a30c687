# ============================================================================
# eco_markers.tcl
# Router markers that name a net the stepping B ECO routed
# ============================================================================

# The markers of a router report (drt::check_drc) that name a net listed in
# routed_file, one line each: "type: sources". A net that the list or a
# marker names and the design lacks is an error, as is an empty list.
proc eco_router_markers {block report routed_file} {
  set routed_nets [dict create]
  set channel [open $routed_file]
  foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_router_markers: no net $name of $routed_file in the design"
    }
    dict set routed_nets [$net getName] 1
  }
  close $channel
  if {![dict size $routed_nets]} {
    error "eco_router_markers: $routed_file names no net"
  }
  if {![file exists $report]} {
    error "eco_router_markers: no router report $report"
  }
  set markers {}
  set channel [open $report]
  set marker_type ""
  foreach line [split [read $channel] "\n"] {
    regexp {^\s*violation type:\s*(.*)$} $line -> marker_type
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources]] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      # Names come as the database holds them, with escaped brackets
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco_router_markers: marker names net $name, which is not in the design"
      }
      if {[dict exists $routed_nets [$net getName]]} {
        lappend markers "$marker_type: [string trim $sources]"
        break
      }
    }
  }
  close $channel
  return $markers
}
