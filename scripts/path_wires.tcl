# ============================================================================
# path_wires.tcl
# Wire share and regions of the worst setup paths
# ============================================================================

# Reads a routed database with its extracted slow-corner SPEF and the
# functional SDC, and writes one row per path to PATH_OUT: slack, the delay
# of its logic cells, of its repeaters (buffers and inverters with one
# input) and of its nets, the Manhattan length of its hops, and the regions
# of its start and end. Wire delay counts the repeaters and the nets.

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(PATH_DB)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(PATH_SPEF)] 1]
read_spef $::env(PATH_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro rows and the free areas between them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
foreach macro $macros {
  lappend rows([format %.0f [lindex $macro 2]]) $macro
}
set row_keys [lsort -real [array names rows]]
if {[llength $row_keys] != 3} {
  error "path_wires: expected three macro rows, found [llength $row_keys]"
}
lassign $row_keys bottom_y middle_y top_y
set bottom_top [tcl::mathfunc::max {*}[lmap m $rows($bottom_y) {lindex $m 4}]]
set middle_top [tcl::mathfunc::max {*}[lmap m $rows($middle_y) {lindex $m 4}]]

proc region {x y} {
  global bottom_y middle_y top_y bottom_top middle_top rows
  if {$y >= $bottom_top && $y < $middle_y} { return "B" }
  if {$y >= $middle_top && $y < $top_y} { return "A" }
  set key [expr {$y < $middle_y ? $bottom_y : ($y < $top_y ? $middle_y : $top_y)}]
  foreach macro $rows($key) {
    lassign $macro - lx - ux
    if {$x >= $lx && $x <= $ux} { return "macro" }
  }
  set label [dict get [list $bottom_y bottom $middle_y middle $top_y top] $key]
  # Opening between the macros of the row, named by its neighbours
  set west ""
  set east ""
  foreach macro $rows($key) {
    lassign $macro name lx - ux
    if {$ux <= $x && ($west eq "" || $ux > [lindex $west 1])} { set west [list $name $ux] }
    if {$lx >= $x && ($east eq "" || $lx < [lindex $east 1])} { set east [list $name $lx] }
  }
  set west [expr {$west eq "" ? "edge" : [lindex [split [lindex $west 0] ./] 0]}]
  set east [expr {$east eq "" ? "edge" : [lindex [split [lindex $east 0] ./] 0]}]
  return "$label:$west|$east"
}

proc pin_xy {pin} {
  global block dbu
  if {[$pin is_top_level_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
  } else {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set channel [open $::env(PATH_OUT) w]
puts $channel [join {rank slack_ns path_ns logic_ns repeater_ns net_ns wire_share levels repeaters hops_um start start_region end end_region} \t]
set rank 0
set path_ends [find_timing_paths -path_delay max -group_path_count $::env(PATH_COUNT) \
                 -endpoint_path_count 1 -sort_by_slack]
set path_ends [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $path_ends]
foreach path_end [lrange $path_ends 0 [expr {$::env(PATH_COUNT) - 1}]] {
  incr rank
  set points [get_property $path_end points]
  set logic 0.0
  set repeater 0.0
  set wire 0.0
  set hops 0.0
  set levels 0
  set repeaters 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous last_pin last_arrival
      set step [expr {$arrival - $last_arrival}]
      set same_instance [expr {![$pin is_top_level_port] && ![$last_pin is_top_level_port] \
        && [[sta::sta_to_db_pin $pin] getInst] eq [[sta::sta_to_db_pin $last_pin] getInst]}]
      if {$same_instance} {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
          set repeater [expr {$repeater + $step}]
          incr repeaters
        } else {
          set logic [expr {$logic + $step}]
          incr levels
        }
      } else {
        set wire [expr {$wire + $step}]
        lassign [pin_xy $last_pin] x0 y0
        lassign [pin_xy $pin] x1 y1
        set hops [expr {$hops + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
    }
    set previous [list $pin $arrival]
  }
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property $path_end endpoint]
  set total [expr {$logic + $repeater + $wire}]
  set share [expr {$total > 0 ? ($repeater + $wire) / $total : 0}]
  puts $channel [join [list $rank [format %.3f [get_property $path_end slack]] [format %.3f $total] \
    [format %.3f $logic] [format %.3f $repeater] [format %.3f $wire] [format %.2f $share] \
    $levels $repeaters [format %.0f $hops] [get_full_name $start_pin] [region {*}[pin_xy $start_pin]] \
    [get_full_name $end_pin] [region {*}[pin_xy $end_pin]]] \t]
}
close $channel
