# ============================================================================
# power_tree_estimate.tcl
# Workload power of a tree-stage or later database, with the activity of a
# sign-off run's gate-level workload simulation
# ============================================================================

# The flow's own workload estimate (power_estimate) cannot simulate a
# netlist with register clock gates: Verilator 5.046 stops with an internal
# fault. This estimate takes sign-off's activity of an earlier layout
# instead. Pins that keep their names take their simulated activity; a gate
# copy takes its original's; the rest, mostly new tree buffers, take the
# activity that OpenSTA propagates from the clock ports. Power is read at
# the typical corner with estimated parasitics.

proc fail {message} {
  puts "power_tree_estimate: FAIL, $message"
  exit 1
}

foreach name {POWER_ODB POWER_ACTIVITY POWER_PORTS POWER_OUT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)] && $name ne "POWER_OUT"} {
    fail "missing $name"
  }
}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach size {1024x64 1024x32 512x64} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_PORTS)

# The flow's layer values (common.tcl) at the typical corner, unscaled
foreach {layer resistance capacitance} {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
estimate_parasitics -placement

# Sign-off's activity file sets its values on the pins it names
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
if {![array exists ::so::activity] || [array size ::so::activity] < 1000} {
  fail "$::env(POWER_ACTIVITY) holds no pin activity"
}

# Gate copies take their original's activity
set copied 0
foreach inst [get_cells -quiet *_copy*] {
  set name [get_full_name $inst]
  if {![regexp {^(.*)_copy[0-9]+$} $name -> original]} continue
  foreach pin {GCLK GATE} {
    set key [string map {\\ {} / .} "$original/$pin"]
    if {[info exists ::so::activity($key)]} {
      sta::set_power_pin_activity [get_pins $name/$pin] {*}$::so::activity($key)
      incr copied
    }
  }
}

# Annotated share of the signal pins
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}
if {!$pins} {
  fail "no pins in $::env(POWER_ODB)"
}

# Power by kind, as sign-off's per-instance table splits it
set kinds {clock_tree clock_gates flip_flops sram combinational}
foreach kind $kinds {
  set total($kind) 0.0
  set count($kind) 0
}
set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list $name $cell {*}$power] \t]
  if {[regexp {(^|/)(clkbuf|clkroot|clkload)} $name]} {
    set kind clock_tree
  } elseif {[string match sg13g2_*lgcp_* $cell]} {
    set kind clock_gates
  } elseif {[regexp {^sg13g2_s?df} $cell]} {
    set kind flip_flops
  } elseif {[string match RM_IHPSG13_* $cell]} {
    set kind sram
  } else {
    set kind combinational
  }
  set total($kind) [expr {$total($kind) + [lindex $power 3]}]
  incr count($kind)
}
close $table

set sum 0.0
foreach kind $kinds {
  set sum [expr {$sum + $total($kind)}]
  puts [format "power_tree_estimate: %-14s %6d cells %7.2f mW" $kind $count($kind) [expr {$total($kind) * 1e3}]]
}
puts [format "power_tree_estimate: %d of %d pins annotated, %d from gate originals" $annotated $pins $copied]
puts [format "power_tree_estimate: total %.2f mW" [expr {$sum * 1e3}]]
