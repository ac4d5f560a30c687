# ============================================================================
# clock_tree_check.tcl
# Clock insertion delay, skew and clock pin slew
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set label clock_tree_check

proc fail {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

set database      [setting CLOCK_DB build/ulmod/final/ulmod.odb]
set modes         [setting CLOCK_MODES "func=constraints/ulmod_func.sdc shift=constraints/ulmod_shift.sdc"]
set corners       [setting CLOCK_CORNERS "slow fast"]
set clocks        [setting CLOCK_NAMES "clk_core clk_sample"]
set max_insertion [setting CLOCK_MAX_INSERTION_NS 2.7]
set max_skew      [setting CLOCK_MAX_SKEW_NS 0.6]
set gate_cells    [setting CLOCK_GATE_CELLS "sg13g2_*lgcp*"]
set time_limit    [setting CLOCK_TIMEOUT 1800]

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Each mode and corner is timed in a session of its own, so that no corner
# mixes into another's latency. Insertion and skew are judged in the first
# mode at the first corner, slew in every session.
if {![info exists ::env(CLOCK_SESSION)]} {
  set failed 0
  set sessions 0
  set slew_judged 0
  foreach mode_entry $modes {
    foreach corner $corners {
      set mode [lindex [split $mode_entry =] 0]
      set ::env(CLOCK_SESSION) "$mode $corner"
      set status [catch {exec timeout $time_limit openroad -no_init -no_splash -exit [info script] 2>@1} output]
      regsub {\s*child process exited abnormally$} $output "" output
      foreach line [split $output "\n"] {
        if {[string match "clock_tree_check*" $line]} {
          puts $line
        }
        if {[string match "*slew worst*" $line]} {
          incr slew_judged
        }
      }
      if {$status != 0 || ![string match "*clock_tree_check $mode $corner: PASS*" $output]} {
        if {![string match "*clock_tree_check $mode $corner: FAIL*" $output]} {
          puts "clock_tree_check $mode $corner: FAIL, [lindex [split [string trim $output] "\n"] end]"
        }
        incr failed
      }
      incr sessions
    }
  }
  if {$failed > 0} {
    fail "$failed of $sessions mode and corner sessions failed"
  }
  set slew "clock slew within the SDC's limit for $slew_judged clocks over $sessions sessions"
  if {$slew_judged == 0} {
    set slew "no set_max_transition -clock_path to judge clock slew by"
  }
  puts "clock_tree_check: PASS, insertion within $max_insertion ns and skew within $max_skew ns, $slew"
  exit 0
}

lassign $::env(CLOCK_SESSION) mode corner
set label "clock_tree_check $mode $corner"
set judge_tree [expr {$mode eq [lindex [split [lindex $modes 0] =] 0] && $corner eq [lindex $corners 0]}]

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

set variable [string toupper $corner]_LIB_FILES
if {![info exists ::env($variable)]} {
  fail "$variable names no Liberty"
}
foreach library $::env($variable) {
  if {![file exists $library]} {
    fail "missing $library"
  }
  read_liberty $library
}
if {![file exists $database]} {
  fail "missing $database"
}
read_db $database
set block [ord::get_db_block]

# Clock-path slew limits are taken from the SDC as it sets them
set slew_limit [dict create]
rename set_max_transition ::check_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -glob $args -*]
    foreach clock [lindex $values 1] {
      set name [get_name $clock]
      set value [lindex $values 0]
      if {![dict exists $::slew_limit $name] || $value < [dict get $::slew_limit $name]} {
        dict set ::slew_limit $name $value
      }
    }
  }
  uplevel 1 [list ::check_set_max_transition {*}$args]
}

set sdc_files {}
foreach mode_entry $modes {
  lassign [split $mode_entry =] name files
  if {$name eq $mode} {
    set sdc_files [split $files ,]
  }
}
if {[llength $sdc_files] == 0} {
  fail "no SDC for mode $mode"
}
foreach sdc $sdc_files {
  if {![file exists $sdc]} {
    fail "missing $sdc"
  }
  read_sdc $sdc
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef [setting CLOCK_SPEF_[string toupper $corner] ""]
if {$spef ne ""} {
  # The SPEF's divider is |, and flat names such as u_ifft/clknet_... hold
  # a /. Read with the default divider, those nets found no parasitics and
  # their registers read early.
  if {[catch {exec grep -m1 {^\*DIVIDER} $spef} line]} {
    fail "no *DIVIDER in $spef"
  }
  sta::set_path_divider [lindex $line 1]
  read_spef $spef
  sta::set_path_divider /
  set parasitics "from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------

# Every pin from the clock port to the register clock pins. Buffers,
# inverters, muxes and clock gates are passed through, and a register or a
# macro ends the walk.
set register_pins [dict create]
set register_insts [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins $pin 1
  dict set register_insts [$pin instance] 1
}

proc clock_network {port} {
  set network {}
  set sinks {}
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list {} {}]
  }
  set nets [get_nets -quiet [[$bterm getNet] getName]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      lappend network $pin
      set inst [$pin instance]
      set gate 0
      foreach pattern $::gate_cells {
        if {[string match $pattern [[$inst cell] name]]} {
          set gate 1
        }
      }
      if {!$gate && [dict exists $::register_pins $pin]} {
        lappend sinks $pin
        continue
      }
      if {!$gate && ([dict exists $::register_insts $inst] || [[[sta::sta_to_db_inst $inst] getMaster] isBlock])} {
        continue
      }
      foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        lappend network $output
        lappend nets {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  return [list [lsort -unique $network] $sinks]
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

set over 0
foreach clock $clocks {
  lassign [clock_network $clock] network sinks
  if {[llength $sinks] == 0} {
    fail "$clock reaches no register"
  }

  if {$judge_tree} {
    set arrivals {}
    foreach pin $sinks {
      lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] early early_pin
    lassign [lindex $arrivals end] late late_pin
    set total 0.0
    foreach entry $arrivals {
      set total [expr {$total + [lindex $entry 0]}]
    }
    set mean [expr {$total / [llength $arrivals]}]
    set skew [expr {$late - $early}]
    puts [format "%s: %-10s %6d sinks  min %5.3f  max %5.3f  mean %5.3f  skew %5.3f ns (%s)" \
      $label $clock [llength $sinks] $early $late $mean $skew $parasitics]
    if {$late > $max_insertion} {
      puts [format "%s: %s insertion %.3f ns at %s, over %s ns" $label $clock $late $late_pin $max_insertion]
      incr over
    }
    if {$skew > $max_skew} {
      puts [format "%s: %s skew %.3f ns from %s to %s, over %s ns" $label $clock $skew $early_pin $late_pin $max_skew]
      incr over
    }
  }

  # Slew at every pin of the network
  if {![dict exists $slew_limit $clock]} {
    puts "$label: $clock has no set_max_transition -clock_path, slew not judged"
    continue
  }
  set limit [dict get $slew_limit $clock]
  set worst 0.0
  set worst_pin ""
  set violations 0
  foreach pin $network {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr violations
    }
  }
  puts [format "%s: %-10s %6d pins    slew worst %5.3f ns at %s, limit %s ns" \
    $label $clock [llength $network] $worst $worst_pin $limit]
  if {$violations > 0} {
    puts "$label: $clock slew over $limit ns at $violations pins"
    incr over
  }
}

if {$over > 0} {
  fail "$over limits missed"
}
puts "$label: PASS"
