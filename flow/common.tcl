# ============================================================================
# common.tcl
# Corners, libraries and constraints for every stage
# ============================================================================

define_corners slow fast

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}

if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
}

set block [ord::get_db_block]

proc read_flow_constraints {} {
  read_sdc $::env(SDC_FILE)

  # The flow leaves scan_en free, so that repair also sees the shift paths;
  # sign-off holds it in each mode by case analysis. Its delay here only
  # makes the enable tree a timed net.
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk_core 0.0 [get_ports scan_en]

  # Design rules of the flow's repairs only, tighter than the Liberty's. On
  # the routed layout of e67a89f, nets over 50 fF came out 1.39 times their
  # global-route capacitance, and drive-1 buffers on such nets lost up to
  # 1.2 ns against the estimate. With slews under 0.75 ns and loads under
  # 0.2 pF, a longer route moves a delay little. Sign-off keeps the
  # Liberty's limits.
  set_max_transition 0.75 [current_design]
  set_max_capacitance 0.20 [current_design]

  # Stepping B widens the precoder's four range detectors by one bit: the
  # write data bits 13, 29, 45 and 61 and the two bits above each gain spare
  # MUX2, NOR2 and inverter loads or delay on their path into the overflow
  # flag. On the
  # layout of 9ccf338 that path missed setup by 0.645 ns in stepping B, and
  # the added load put bit 13's path into its SRAM 0.36 ns short, where
  # stepping A had 0.52 ns. The repairs of stepping A keep that much more
  # slack on every path through those bits. Flow only: sign-off and the
  # final reports time each revision as it is.
  if {![info exists ::final_report]} {
    set bits {}
    foreach bit {13 14 15 29 30 31 45 46 47 61 62 63} {
      set net [get_nets -quiet [format {pre_wr_data[%d]} $bit]]
      if {[llength $net] != 1} {
        error "read_flow_constraints: no net pre_wr_data\[$bit\]"
      }
      lappend bits $net
    }
    set period [get_property [get_clocks clk_core] period]
    set_max_delay [expr {$period - $::env(STEPB_SETUP_MARGIN)}] -through $bits -to [all_registers -data_pins]
  }

  set_corner_rc
}

# ----------------------------------------------------------------------------
# Parasitics as sign-off takes them
# ----------------------------------------------------------------------------

# Sign-off extracts with the kit's nominal rules and scales the capacitance
# by 1.12 at the slow corner and 0.88 at the fast one, with cut resistances
# ten times the platform's estimate. Estimates and extractions here take the
# same values, so that the flow's slack reads as sign-off's.
set ::corner_cap_scale {slow 1.12 fast 0.88}
set ::cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Layer resistance (kohm/um) and capacitance (pF/um), the platform's
# correlated values
set ::layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set ::signal_wire_rc {2.07259E-03 1.73072E-04}
set ::clock_wire_rc  {2.48603E-03 1.44812E-04}

proc set_corner_rc {} {
  foreach {corner scale} $::corner_cap_scale {
    foreach {layer resistance capacitance} $::layer_rc {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via ohms} $::cut_ohms {
      if {$via eq "Cont"} continue
      set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
    }
    lassign $::signal_wire_rc resistance capacitance
    set_wire_rc -corner $corner -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    lassign $::clock_wire_rc resistance capacitance
    set_wire_rc -corner $corner -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}

# Extraction of a written database in a session of its own, one SPEF per
# corner. In the session that routed it, extraction rewrites the router's
# patches, so it never runs on the database a stage writes. Nets that repair
# left without pins are dropped first, since their empty connection list
# stops the SPEF reader.
proc extract_corners {database stem} {
  set raw "$stem.raw.spef"
  set script "$stem.extract.tcl"
  set channel [open $script w]
  puts $channel "read_db $database"
  puts $channel [list set cut_ohms $::cut_ohms]
  puts $channel {dict for {layer ohms} $cut_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }}
  puts $channel {foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }}
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
  puts $channel "write_spef $raw"
  close $channel
  file delete -force $raw
  exec openroad -no_init -no_splash -threads 4 -exit $script > "$stem.extract.log" 2>@1
  if {![file exists $raw]} {
    error "extract_corners: extraction of $database wrote no SPEF"
  }

  set spefs {}
  foreach {corner scale} $::corner_cap_scale {
    set spef "${stem}_$corner.spef"
    exec sed -e "0,/^\\*C_UNIT/s/^\\*C_UNIT .*/*C_UNIT $scale PF/" \
      -e "0,/^\\*DIVIDER/s/^\\*DIVIDER .*/*DIVIDER |/" $raw > $spef
    dict set spefs $corner $spef
  }
  file delete -force $raw
  return $spefs
}

# The layout is flat, so a / in a SPEF name is part of the name (the unit
# clock trees, the spare nets). The files above declare | as the divider,
# and the timer reads them with it; with its own divider those nets would
# stay on estimates.
proc read_corner_spefs {spefs} {
  dict for {corner spef} $spefs {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}

proc write_stage {} {
  write_db $::env(STAGE_OUTPUT)
}

proc report_file {name} {
  return [file join $::env(FLOW_BUILD) reports $name]
}

# ----------------------------------------------------------------------------
# Endpoint slacks
# ----------------------------------------------------------------------------

# Every endpoint of each corner and check whose slack is under the bound,
# for the correlation of the stages' timing with sign-off's
# (scripts/timing_correlation.py)
proc write_endpoint_slacks {path {setup_bound 3.0} {hold_bound 1.0}} {
  # Functional mode, as sign-off's main mode
  set_case_analysis 0 [get_ports scan_en]
  set channel [open $path w]
  puts $channel "check\tcorner\tendpoint\tslack_ns"
  foreach {delay check bound} [list max setup $setup_bound min hold $hold_bound] {
    foreach corner {slow fast} {
      foreach path_end [find_timing_paths -path_delay $delay -scenes [sta::find_scenes $corner] \
                          -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound] {
        set pin [get_property $path_end endpoint]
        puts $channel [join [list $check $corner [get_full_name $pin] \
          [format %.4f [get_property $path_end slack]]] \t]
      }
    }
  }
  close $channel
  unset_case_analysis [get_ports scan_en]
}
