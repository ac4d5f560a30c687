# ============================================================================
# floorplan.tcl
# Outline, rows, tracks and pins of the ulmod block
# ============================================================================

source [file join $::env(FLOW_DIR) common.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Synthesis buffers
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind for the whole block. Its loads
# (mostly the SRAMs' idle BIST and mask pins) are shared out eight to a tie,
# the kit's fanout limit, in order of instance and pin position, so that each
# tie serves neighbouring pins of one macro.
foreach {cell pin label} {sg13g2_tielo L_LO tie_low sg13g2_tiehi L_HI tie_high} {
  set master [[ord::get_db] findMaster $cell]
  set serial 0
  foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $master} {
      continue
    }
    set loads {}
    foreach iterm [[[$tie findITerm $pin] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set offset [format %09d [[[$iterm getMTerm] getBBox] xMin]]
        lappend loads [list "[[$iterm getInst] getName] $offset" $iterm]
      }
    }
    set loads [lsort -index 0 $loads]
    for {set first 8} {$first < [llength $loads]} {incr first 8} {
      incr serial
      set group_tie [odb::dbInst_create $block $master "${label}_$serial"]
      set group_net [odb::dbNet_create $block "${label}_net_$serial"]
      [$group_tie findITerm $pin] connect $group_net
      foreach load [lrange $loads $first [expr {$first + 7}]] {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $group_net
      }
    }
  }
}

# ABC's buffers come out before anything is measured, so that the figures
# and the outline rest on the logic alone; repair rebuffers after placement
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# ----------------------------------------------------------------------------
# Synthesized area by unit
# ----------------------------------------------------------------------------

set units {u_sched u_precoder u_mapper u_ifft u_txout}
set dbu [$block getDbUnitsPerMicron]
set std_area   0.0
set macro_area 0.0
foreach unit [concat $units top] {
  dict set cell_count $unit 0
  dict set cell_area  $unit 0.0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit ni $units} {
    set unit top
  }
  dict incr cell_count $unit
  dict set cell_area $unit [expr {[dict get $cell_area $unit] + $area}]
  set std_area [expr {$std_area + $area}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set site_width  0.48
set row_height  3.78
set margin_x    $::env(CORE_MARGIN_X)
set margin_y    $::env(CORE_MARGIN_Y)
set ratio       $::env(DIE_ASPECT_RATIO)
set utilization $::env(TARGET_UTILIZATION)

# Utilization counts the synthesized cells over the core less the macros.
# The die height h solves (ratio h - 2 margin_x)(h - 2 margin_y) = core area.
if {[string trim $::env(DIE_AREA)] eq ""} {
  set core_target [expr {$macro_area + $std_area / $utilization}]
  set linear [expr {2.0 * ($ratio * $margin_y + $margin_x)}]
  set constant [expr {4.0 * $margin_x * $margin_y - $core_target}]
  set die_height [expr {($linear + sqrt($linear * $linear - 4.0 * $ratio * $constant)) / (2.0 * $ratio)}]
  set core_height [expr {round(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
  set die_height  [expr {$core_height + 2.0 * $margin_y}]
  set core_width  [expr {round(($ratio * $die_height - 2.0 * $margin_x) / $site_width) * $site_width}]
  set die_width   [expr {$core_width + 2.0 * $margin_x}]
} else {
  lassign $::env(DIE_AREA) die_lx die_ly die_ux die_uy
  set die_width   [expr {$die_ux - $die_lx}]
  set die_height  [expr {$die_uy - $die_ly}]
  set core_width  [expr {floor(($die_width - 2.0 * $margin_x) / $site_width) * $site_width}]
  set core_height [expr {floor(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $::env(PLACE_SITE)

# ----------------------------------------------------------------------------
# Tracks and routing layers
# ----------------------------------------------------------------------------

# The platform's tracks miss the cells' grid: put every signal layer on the
# site pitch in x and the row pitch ninth in y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Macro rows and channels
# ----------------------------------------------------------------------------

set macro_height 336.46
set wide         784.48
set narrow       416.64
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
set channel  [expr {($core_height - 3.0 * $macro_height) / 2.0}]
set halo     $::env(MACRO_HALO)
set gap      $::env(MACRO_GAP)

# The middle row splits the two channel heights so that both sides fill to
# the same density: channel A and the free west end of the top row take the
# IFFT and txout, channel B and the free east end of the bottom row take
# sched and the precoder. The mapper has the middle row's opening.
set area_a [expr {[dict get $cell_area u_ifft] + [dict get $cell_area u_txout]}]
set area_b [expr {[dict get $cell_area u_sched] + [dict get $cell_area u_precoder]}]
set free_a [expr {($core_width - 2.0 * $wide - $gap - $halo) * $macro_height}]
set free_b [expr {($core_width - 2.0 * $wide - $narrow - 2.0 * $gap - $halo) * $macro_height}]
set both   [expr {2.0 * $channel}]
set channel_b [expr {($area_b * ($core_width * ($both - 2.0 * $halo) + $free_a)
                      + $area_a * (2.0 * $halo * $core_width - $free_b))
                     / ($core_width * ($area_a + $area_b))}]
set channel_b [expr {round($channel_b / $row_height) * $row_height}]
set channel_a [expr {$both - $channel_b}]

set bottom_row_top [expr {$core_ly + $macro_height}]
set middle_row_y   [expr {$bottom_row_top + $channel_b}]
set middle_row_top [expr {$middle_row_y + $macro_height}]
set top_row_y      [expr {$core_uy - $macro_height}]

if {min($channel_a, $channel_b) < 120.0} {
  error "floorplan: channels of [format "%.1f and %.1f" $channel_a $channel_b] um leave no room for the logic"
}
if {$core_width - 2.0 * $wide - 2.0 * $halo < 300.0} {
  error "floorplan: a core [format %.1f $core_width] um wide leaves the middle row no opening"
}

# The macro stage reads the split from the database
odb::dbDoubleProperty_create $block channel_b_height $channel_b

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Stream, strobe and flags enter channel B beside sched; the clocks and
# resets enter channel A, nearest the middle of their registers; scan takes
# the free west end of the top row. The front end leaves channel A at the
# east, beside txout.
set stream_pins {s_axis_tvalid s_axis_tuser s_axis_tlast}
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend stream_pins "s_axis_tdata\[$bit\]"
}
lappend stream_pins s_axis_tready sf_strobe
for {set bit 3} {$bit >= 0} {incr bit -1} {
  lappend stream_pins "err_flags\[$bit\]"
}

set clock_pins {rst_sample_n clk_sample clk_core rst_core_n}

set scan_pins {scan_mode scan_en}
for {set chain 15} {$chain >= 0} {incr chain -1} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set front_end_pins {fe_valid}
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend front_end_pins "fe_iq\[$bit\]"
}

set channel_b_low  [expr {$bottom_row_top + $halo}]
set channel_b_high [expr {$middle_row_y - $halo}]
set channel_a_low  [expr {$middle_row_top + $halo}]
set channel_a_high [expr {$top_row_y - $halo}]

set_io_pin_constraint -region left:$channel_b_low-$channel_b_high -pin_names $stream_pins -group -order
set_io_pin_constraint -region left:$channel_a_low-$channel_a_high -pin_names $clock_pins -group -order
set_io_pin_constraint -region left:[expr {$top_row_y + $halo}]-[expr {$core_uy - $halo}] -pin_names $scan_pins -group -order
set_io_pin_constraint -region right:$channel_a_low-$channel_a_high -pin_names $front_end_pins -group -order

place_pins -hor_layers $::env(PIN_LAYER_WEST) -ver_layers $::env(MIN_ROUTING_LAYER) \
  -min_distance 4 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set core_area [expr {$core_width * $core_height}]
set report [open [report_file floorplan.txt] w]
puts $report [format "%-12s %8s %12s" unit cells area_um2]
foreach unit [concat $units top] {
  puts $report [format "%-12s %8d %12.1f" $unit [dict get $cell_count $unit] [dict get $cell_area $unit]]
}
puts $report [format "%-12s %8d %12.1f" total [tcl::mathop::+ {*}[dict values $cell_count]] $std_area]
puts $report ""
puts $report [format "%-26s %.1f" "macro area um2" $macro_area]
puts $report [format "%-26s %.2f x %.2f" "die um" $die_width $die_height]
puts $report [format "%-26s %.2f x %.2f" "core um" $core_width $core_height]
puts $report [format "%-26s %.2f" "channel A um" $channel_a]
puts $report [format "%-26s %.2f" "channel B um" $channel_b]
puts $report [format "%-26s %.2f" "utilization percent" [expr {100.0 * $std_area / ($core_area - $macro_area)}]]
close $report

write_stage
