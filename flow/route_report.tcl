# ============================================================================
# route_report.tcl
# Figures, path reports and pictures of the back-end stages
# ============================================================================

set ::stage_start   [clock seconds]
set ::stage_figures [dict create]

proc figure {key value} {
  dict set ::stage_figures $key $value
}

proc stage_file {suffix} {
  return [report_file "$::env(STAGE_NAME)_$suffix"]
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# ----------------------------------------------------------------------------
# Kit settings shared by the stages
# ----------------------------------------------------------------------------

# The platform keeps these cells out of synthesis and repair
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc set_route_adjustments {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
  set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
  set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_METAL4)
  set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_METAL5)
}

# Constraints after the tree: the port budgets then count from the mean
# register arrival, which needs wire parasitics before the SDC is read
proc read_built_constraints {parasitics} {
  set ::clock_tree_built 1
  set_corner_rc
  estimate_parasitics $parasitics
  read_flow_constraints
  set_propagated_clock [all_clocks]

  # Counted from the clock source, the free scan_en would ask for the whole
  # insertion delay as hold delay on its tree. Like every other port it
  # counts from the mean register arrival instead.
  set_input_delay {*}[at_mean_arrival clk_core] 0.0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Nets from the clock ports down through buffers and, unless told
# otherwise, clock gates
proc clock_tree_nets {{ports {clk_core clk_sample}} {through_gates 1}} {
  set block [ord::get_db_block]
  set found [dict create]
  set pending {}
  foreach port $ports {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $found $net]} continue
    dict set found $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set gate [string match sg13g2_*lgcp_* [$master getName]]
      if {![string match sg13g2_buf_* [$master getName]] && !($gate && $through_gates)} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Slow-corner latency of one clock pin, midway between early and late, on
# timing brought up to date by the caller
proc pin_latency {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} {
    return ""
  }
  return [dict get $times $clock slow]
}

proc clock_figures {} {
  foreach clock {clk_core clk_sample} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
      error "$clock has no propagated latency at its registers"
    }
    foreach corner {slow fast} {
      set times {}
      dict for {pin corners} $pins {
        lappend times [dict get $corners $corner]
      }
      set times [lsort -real $times]
      figure ${clock}_insertion_${corner}_ns [ns [dict get $means $corner]]
      figure ${clock}_insertion_max_${corner}_ns [ns [lindex $times end]]
      figure ${clock}_skew_${corner}_ns [ns [expr {[lindex $times end] - [lindex $times 0]}]]
    }
  }

  # SRAM clock pins against the mean register arrival
  set mean [lindex [::clock_arrival::measure clk_core] 2]
  sta::worst_slack_cmd max
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/A_CLK]
    set latency [pin_latency $pin clk_core]
    if {$latency eq ""} {
      error "[$inst getName] has no clock at A_CLK"
    }
    lappend leads [expr {[dict get $mean slow] - $latency}]
    puts [format "SRAM clock %s leads the registers by %.3f ns" [$inst getName] [ns [lindex $leads end]]]
  }
  set leads [lsort -real $leads]
  figure sram_clock_lead_min_ns [ns [lindex $leads 0]]
  figure sram_clock_lead_max_ns [ns [lindex $leads end]]

  set worst 0
  set slew 0.0
  foreach net [clock_tree_nets] {
    set worst [expr {max($worst, [load_count $net])}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max])}]
      }
    }
  }
  figure clock_fanout_max $worst
  figure clock_pin_slew_max_ns [format %.3f $slew]
}

# ----------------------------------------------------------------------------
# Timing, cells and wires
# ----------------------------------------------------------------------------

proc timing_figures {} {
  foreach corner {slow fast} {
    set scene [lindex [sta::find_scenes $corner] 0]
    figure wns_${corner}_ns [sta::format_time [sta::worst_slack_scene $scene max] 3]
    figure tns_${corner}_ns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3]
    figure hold_${corner}_ns [sta::format_time [sta::worst_slack_scene $scene min] 3]
    figure hold_tns_${corner}_ns [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 3]
  }

  report_checks -path_delay max -scenes [sta::find_scenes slow] -group_path_count 5 \
    -format full_clock_expanded -fields {fanout capacitance slew} > [stage_file paths_slow.txt]
  report_checks -path_delay min -scenes [sta::find_scenes fast] -group_path_count 5 \
    -format full_clock_expanded -fields {fanout capacitance slew} > [stage_file hold_fast.txt]
  report_checks -path_delay min -scenes [sta::find_scenes slow] -group_path_count 1 \
    -format full_clock_expanded > [stage_file hold_slow.txt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_file electrical.txt]
  write_endpoint_slacks [stage_file endpoints.tsv]
}

proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set fillers 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      incr fillers
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  figure cells $cells
  figure fillers $fillers
  figure cell_area_um2 [format %.1f $cell_area]
  figure utilization_pct [format %.2f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
}

# Markers in the detailed router's report
proc violation_count {report} {
  if {![file exists $report]} {
    error "the router wrote no report to $report"
  }
  set channel [open $report]
  set count [llength [regexp -all -inline {violation type:} [read $channel]]]
  close $channel
  return $count
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

proc write_figures {} {
  figure runtime_s [expr {[clock seconds] - $::stage_start}]
  set entries {}
  dict for {key value} $::stage_figures {
    lappend entries "  \"$key\": \"$value\""
  }
  set channel [open [report_file $::env(STAGE_NAME).json] w]
  puts $channel "\{\n[join $entries ",\n"]\n\}"
  close $channel
  puts "Figures of $::env(STAGE_NAME):"
  dict for {key value} $::stage_figures {
    puts [format "  %-32s %s" $key $value]
  }
}

# Display settings go with the picture, since a session without a window
# keeps no other
proc stage_picture {name {settings {}}} {
  set options {}
  foreach setting $settings {
    lappend options -display_option $setting
  }
  save_image -resolution 2.0 {*}$options [file join $::env(FLOW_BUILD) $name.png]
}

# ----------------------------------------------------------------------------
# Buffer chains of setup repair
# ----------------------------------------------------------------------------

# repair_timing's rebuffering can string dozens of one-load buffers in
# series on a path and then fail on it. On the tree of ddfe734 one chain of
# 34 sg13g2_buf_1 (rebuffer31229 to 31262) added 4 ns to the precoder
# butterfly's paths, and 298 such buffers in all left -1.829 ns; without
# them the same placement read -0.882 ns, with no hold slack lost. Each
# buffer named *rebuffer* whose output drives one load, next to another
# such buffer, is removed, and setup is repaired again by resizing and pin
# swaps only, so that no new chain is made. remove_buffers strips every
# buffer when given no names, so it is called only with a list.
proc rebuffer_chain_members {} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![chain_buffer $inst]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {($driver ne "NULL" && [chain_buffer [$driver getInst]]) || [chain_buffer [[lindex $loads 0] getInst]]} {
      lappend members [$inst getName]
    }
  }
  return $members
}

proc chain_buffer {inst} {
  return [expr {[string match *rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc repair_setup_without_chains {margin parasitics} {
  repair_timing -setup -setup_margin $margin -match_cell_footprint
  set members [rebuffer_chain_members]
  figure rebuffer_chain_buffers_removed [llength $members]
  if {[llength $members] > 0} {
    remove_buffers {*}$members
    estimate_parasitics $parasitics
    repair_timing -setup -setup_margin $margin -match_cell_footprint -sequence "unbuffer,sizeup,swap"
  }
}
