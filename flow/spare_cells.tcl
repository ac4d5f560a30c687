# ============================================================================
# spare_cells.tcl
# Ties by position and spare cell groups
# ============================================================================

source [file join $::env(FLOW_DIR) common.tcl]

set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ----------------------------------------------------------------------------
# Ties by place
# ----------------------------------------------------------------------------

# The floorplan shares ties out in order of name, which suits the macros'
# pins but scatters the loads of a tie among the cells. Ties that serve
# cells only are dealt again by position, eight to a tie in tiles of 40 um.
# Those on a macro or a port keep their loads.
set tile [expr {40.0 * $dbu}]
foreach {cell pin label} {sg13g2_tielo L_LO tie_low sg13g2_tiehi L_HI tie_high} {
  set master [[ord::get_db] findMaster $cell]
  set tiles [dict create]
  foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $master} {
      continue
    }
    set net [[$tie findITerm $pin] getNet]
    set loads {}
    set on_macro 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        set on_macro [expr {$on_macro || [[[$iterm getInst] getMaster] isBlock]}]
      }
    }
    if {$on_macro || [llength [$net getBTerms]] > 0 || [llength $loads] == 0} {
      continue
    }
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend tiles [format "%05d %05d" [expr {int($y / $tile)}] [expr {int($x / $tile)}]] [list $x $y $iterm]
      $iterm disconnect
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }

  set serial 0
  foreach key [lsort [dict keys $tiles]] {
    set loads [lsort -integer -index 0 [dict get $tiles $key]]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group [lrange $loads $first [expr {$first + 7}]]
      incr serial
      set tie [odb::dbInst_create $block $master "${label}_local_$serial"]
      set net [odb::dbNet_create $block "${label}_local_net_$serial"]
      [$tie findITerm $pin] connect $net
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $tie setPlacementStatus PLACED
    }
  }
  puts "spare_cells: $serial $cell cells dealt by position"
}

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# Role, cell and the row of the group's pair of rows that the cell takes
set contents {
  flop  sg13g2_sdfrbpq_1 0
  nand  sg13g2_nand2_1   1
  nor   sg13g2_nor2_1    1
  inv0  sg13g2_inv_1     1
  inv1  sg13g2_inv_1     1
  mux   sg13g2_mux2_1    1
  tie   sg13g2_tielo     1
  diode sg13g2_antennanp 1
}

set group_area 0.0
foreach {role cell row} $contents {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "spare_cells: no cell $cell"
  }
  dict set masters $role $master
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Group count
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set wanted [expr {int(ceil($::env(SPARE_AREA_SHARE) * $cell_area / $group_area))}]

# ----------------------------------------------------------------------------
# Free areas
# ----------------------------------------------------------------------------

# Touching rows of equal extent merge into one rectangle, so that the
# areas hold every site whatever the macro rows
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set areas {}
foreach span [lsort -integer -index 1 $spans] {
  lassign $span left bottom right top
  set merged 0
  for {set index 0} {$index < [llength $areas]} {incr index} {
    lassign [lindex $areas $index] lx ly ux uy
    if {$lx == $left && $ux == $right && $uy == $bottom} {
      lset areas $index 3 $top
      set merged 1
      break
    }
  }
  if {!$merged} {
    lappend areas $span
  }
}

# ----------------------------------------------------------------------------
# Staggered rows of groups
# ----------------------------------------------------------------------------

# Groups stand in rows along each area, every other row shifted by half the
# pitch, and the rows that are not shifted reach both ends of the area. For
# a pitch p and a reach r the rows may lie up to a = sqrt(r^2 - p^2/4) from
# an edge and up to a + sqrt(a^2 + p^2/4) apart. The count does not fall
# steadily with the pitch, so every pitch down to half the reach is tried,
# and the one that gives the groups their share with the fewest groups is
# kept. An area narrower than the flop takes no group.
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set flop_width [[dict get $masters flop] getWidth]

proc lattice {pitch} {
  global areas reach flop_width
  set edge_gap [expr {sqrt($reach * $reach - $pitch * $pitch / 4.0)}]
  set row_gap  [expr {$edge_gap + sqrt($edge_gap * $edge_gap + $pitch * $pitch / 4.0)}]
  set points {}
  set index 0
  foreach area $areas {
    lassign $area lx ly ux uy
    set height [expr {$uy - $ly}]
    set width  [expr {$ux - $lx}]
    if {$width < $flop_width} {
      incr index
      continue
    }
    if {$height <= 2.0 * $edge_gap} {
      set rows 1
    } else {
      set rows [expr {int(ceil(($height - 2.0 * $edge_gap) / $row_gap)) + 1}]
    }
    set columns [expr {max(1, int(ceil(double($width) / $pitch)))}]
    set step_x [expr {$width / double($columns)}]
    for {set row 0} {$row < $rows} {incr row} {
      if {$rows == 1} {
        set y [expr {$ly + $height / 2.0}]
      } else {
        set y [expr {$ly + $edge_gap + $row * ($height - 2.0 * $edge_gap) / ($rows - 1)}]
      }
      set shift [expr {$row % 2 == 0 ? 0.5 : 0.0}]
      for {set column 0} {$column + $shift <= $columns} {incr column} {
        set x [expr {round($lx + ($column + $shift) * $step_x)}]
        lappend points [list $index $x [expr {round($y)}]]
      }
    }
    incr index
  }
  return $points
}

set step [expr {round(1.0 * $dbu)}]
set best {}
for {set pitch [expr {int(1.9 * $reach)}]} {$pitch > $reach / 2} {incr pitch -$step} {
  set count [llength [lattice $pitch]]
  if {$count >= $wanted && ($best eq "" || $count < [lindex $best 1])} {
    set best [list $pitch $count]
  }
}
if {$best eq ""} {
  error "spare_cells: no pitch gives $wanted groups"
}
set pitch [lindex $best 0]
set points [lattice $pitch]

# ----------------------------------------------------------------------------
# Nets the spare flops join
# ----------------------------------------------------------------------------

# Each spare flop takes its reset and scan enable from the nearest working
# register on the core reset and on scan_en, so both stay local leaves. The
# clock joins clk_core until the tree stage moves it to a leaf of nearby
# working registers.
proc tree_nets {root} {
  set nets [dict create]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && ![dict exists $nets [$output getName]]} {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

foreach {role name} [list enable scan_en clock $::env(SPARE_CLOCK)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "spare_cells: no net $name"
  }
  dict set roots $role $net
}
set enable_nets [tree_nets [dict get $roots enable]]

# The core reset reaches the registers through one retiming stage per unit,
# each followed by its output gate and scan-mode bypass, whose last net is
# the root of that unit's tree. The gates after the stage are followed for
# up to three levels of logic, through any cell without a clock pin.
proc logic_outputs {net} {
  set outputs {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [$load findITerm CLK] ne "NULL"} {
      continue
    }
    foreach pin [$load getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend outputs [$pin getNet]
      }
    }
  }
  return $outputs
}
set reset_nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp {(^|[./])u_rst_(stage|top|core_stage)\.stage_q} [$inst getName]]} {
    continue
  }
  set level [list [[$inst findITerm Q] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $level {
      foreach output [logic_outputs $net] {
        set reset_nets [dict merge $reset_nets [tree_nets $output]]
        lappend next $output
      }
    }
    set level $next
  }
}
if {[dict size $reset_nets] == 0} {
  error "spare_cells: no core reset tree below the unit stages"
}

set bucket [expr {100.0 * $dbu}]
set donors [dict create]
foreach inst [$block getInsts] {
  set reset  [$inst findITerm RESET_B]
  set enable [$inst findITerm SCE]
  if {$reset eq "NULL" || $enable eq "NULL" || [$reset getNet] eq "NULL" || [$enable getNet] eq "NULL"} {
    continue
  }
  if {![dict exists $reset_nets [[$reset getNet] getName]] || ![dict exists $enable_nets [[$enable getNet] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend donors "[expr {int($x / $bucket)}] [expr {int($y / $bucket)}]" [list $x $y [$reset getNet] [$enable getNet]]
}

proc nearest_donor {x y} {
  global donors bucket
  set column [expr {int($x / $bucket)}]
  set line   [expr {int($y / $bucket)}]
  set best {}
  set best_distance 1e30
  for {set ring 0} {$ring < 30 && ($best eq "" || ($ring - 1) * $bucket < $best_distance)} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$line - $ring}]} {$j <= $line + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $line)) != $ring || ![dict exists $donors "$i $j"]} {
          continue
        }
        foreach donor [dict get $donors "$i $j"] {
          set distance [expr {abs([lindex $donor 0] - $x) + abs([lindex $donor 1] - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $donor
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "spare_cells: no register on the core reset near ($x $y)"
  }
  return $best
}

# ----------------------------------------------------------------------------
# Rows under a group
# ----------------------------------------------------------------------------

# The row segment across y nearest to x, within 20 um, since the row cuts
# at the halos fall off the site grid
proc row_at {x y} {
  set best "NULL"
  set best_distance [expr {20.0 * $::dbu}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set distance [expr {max([$box xMin] - $x, $x - [$box xMax] + 1, 0)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $row
    }
  }
  return $best
}

proc place_cell {inst row x} {
  set box  [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The legalizer keeps cells out of the mouth blockages altogether, so a
# group whose pair of rows would touch one is moved to the nearer side
proc clear_of_blockages {x y} {
  set lower [row_at $x $y]
  if {$lower eq "NULL"} {
    return $y
  }
  set bottom [[$lower getBBox] yMin]
  set top [expr {$bottom + 2 * $::row_height}]
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $top <= [$box yMin] || $bottom >= [$box yMax]} {
      continue
    }
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - 2 * $::row_height - 1}]
    } else {
      set y [expr {[$box yMax] + $::row_height}]
    }
  }
  return $y
}

# A point is the centre of its group's cells. The flop takes the lower row
# of the pair and seven cells the upper one, so the pair is taken below the
# point by the rise of that centre over the lower row.
set width 0
set rise 0.0
foreach {role cell row} $contents {
  if {$row == 1} {
    incr width [[dict get $masters $role] getWidth]
  }
  set rise [expr {$rise + ($row + 0.5) * $row_height}]
}
set rise [expr {$rise / ([llength $contents] / 3)}]
set half [expr {max($flop_width, $width) / 2}]

set serial 0
set spare_area 0.0
set untouched {}
foreach point $points {
  lassign $point area x y
  set y [clear_of_blockages $x [expr {round($y - $rise + $row_height / 2.0)}]]
  set lower [row_at $x $y]
  if {$lower eq "NULL"} {
    error "spare_cells: no row under ($x $y) in area $area"
  }
  set upper [row_at $x [expr {[[$lower getBBox] yMax] + 1}]]
  if {$upper eq "NULL"} {
    set upper $lower
    set lower [row_at $x [expr {[[$upper getBBox] yMin] - 1}]]
  }
  if {$lower eq "NULL"} {
    error "spare_cells: no pair of rows at ($x $y) in area $area"
  }

  # Whole group within both rows
  set x [expr {max($x, [[$lower getBBox] xMin] + $half, [[$upper getBBox] xMin] + $half)}]
  set x [expr {min($x, [[$lower getBBox] xMax] - $half, [[$upper getBBox] xMax] - $half)}]

  set prefix "spare_${serial}"
  set cells [dict create]
  foreach {role cell row} $contents {
    dict set cells $role [odb::dbInst_create $block [dict get $masters $role] "${prefix}_$role"]
  }

  # Flop on one row, gates side by side on the other, centred on the point
  set flop [dict get $cells flop]
  place_cell $flop $lower [expr {$x - $flop_width / 2}]
  set left [expr {$x - $width / 2}]
  foreach {role cell row} $contents {
    if {$row == 1} {
      place_cell [dict get $cells $role] $upper $left
      incr left [[dict get $masters $role] getWidth]
    }
  }

  # Inputs held low by the group's tie, eight loads at most; the MUX2 data
  # inputs take the inverters' outputs, so no input floats
  set low [odb::dbNet_create $block "${prefix}_low"]
  [[dict get $cells tie] findITerm L_LO] connect $low
  foreach {role pin} {nand A nand B nor A nor B inv0 A inv1 A mux S flop D} {
    [[dict get $cells $role] findITerm $pin] connect $low
  }
  foreach {inverter pin} {inv0 A0 inv1 A1} {
    set net [odb::dbNet_create $block "${prefix}_${inverter}"]
    [[dict get $cells $inverter] findITerm Y] connect $net
    [[dict get $cells mux] findITerm $pin] connect $net
    $net setDoNotTouch 1
  }
  $low setDoNotTouch 1

  lassign [nearest_donor $x $y] donor_x donor_y reset enable
  [$flop findITerm CLK] connect [dict get $roots clock]
  [$flop findITerm RESET_B] connect $reset
  [$flop findITerm SCE] connect $enable

  dict for {role inst} $cells {
    if {$role ne "flop"} {
      lappend untouched $inst
    }
  }
  set spare_area [expr {$spare_area + $group_area}]
  incr serial
}

# global_connect passes over dont_touch cells, so the supplies are joined
# first. The flops stay free, since a dont_touch register stops the tree
# builder and repair may resize them. The other cells are also fixed where
# they stand. Left to the legalizer, groups moved by up to 19 um in the tree
# stage and carried sites past the 60 um limit.
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open [report_file spare_cells.txt] w]
puts $report [format "%-30s %d" "groups" $serial]
puts $report [format "%-30s %.1f" "group area um2" $group_area]
puts $report [format "%-30s %.1f" "spare area um2" $spare_area]
puts $report [format "%-30s %.2f" "share of cell area percent" [expr {100.0 * $spare_area / $cell_area}]]
puts $report [format "%-30s %.1f" "reach um" [expr {$reach / double($dbu)}]]
puts $report [format "%-30s %.1f" "pitch um" [expr {$pitch / double($dbu)}]]
set index 0
foreach area $areas {
  set count 0
  foreach point $points {
    if {[lindex $point 0] == $index} {
      incr count
    }
  }
  set corners [lmap value $area {expr {round($value / double($dbu))}}]
  puts $report [format "%-30s %d" [format "groups in %d %d to %d %d" {*}$corners] $count]
  incr index
}
close $report

write_stage
