# ============================================================================
# macros.tcl
# SRAM rows, halos and channel blockages
# ============================================================================

source [file join $::env(FLOW_DIR) common.tcl]

set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------

set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^(u_prec_buf[0-2]|u_ifft_buf[0-2]|u_twiddle)[./]} [$inst getName] -> role]} {
    error "macros: [$inst getName] has no place in the floorplan"
  }
  if {[dict exists $macros $role]} {
    error "macros: $role holds more than one macro"
  }
  dict set macros $role $inst
}
if {[dict size $macros] != 7} {
  error "macros: found [dict size $macros] of the seven SRAMs"
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# One site pitch more than the halo, since each x is rounded down to the
# 0.48 um pitch below and two neighbours can round apart by up to a pitch
set gap          [expr {$::env(MACRO_GAP) + 0.48}]
set halo         $::env(MACRO_HALO)
set wide         784.48
set narrow       416.64
set macro_height 336.46
set split        [odb::dbDoubleProperty_find $block channel_b_height]
if {$split eq "NULL"} {
  error "macros: the floorplan left no channel split"
}
set bottom_y     $core_ly
set middle_y     [expr {$core_ly + $macro_height + [$split getValue]}]
set top_y        [expr {$core_uy - $macro_height}]

# Every macro faces its pins (all on its lower edge) to the channel whose
# logic uses it: N looks down, FS looks up. Column 0 is west.
set placement [list \
  u_ifft_buf1 [expr {$core_ux - $wide}]                     $top_y    R0 \
  u_ifft_buf0 [expr {$core_ux - 2.0 * $wide - $gap}]        $top_y    R0 \
  u_prec_buf2 $core_lx                                      $middle_y R0 \
  u_ifft_buf2 [expr {$core_ux - $wide}]                     $middle_y MX \
  u_prec_buf0 $core_lx                                      $bottom_y MX \
  u_prec_buf1 [expr {$core_lx + $wide + $gap}]              $bottom_y MX \
  u_twiddle   [expr {$core_lx + 2.0 * $wide + 2.0 * $gap}]  $bottom_y MX]

foreach {role x y orientation} $placement {
  set inst [dict get $macros $role]
  set x [expr {floor($x / 0.48 + 1.0e-6) * 0.48}]
  set y [expr {floor($y / 0.005 + 1.0e-6) * 0.005}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# Rows within the halo are cut, so no cell sits against a macro and the
# gaps between macros in one row stay empty
cut_rows -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------

# The two channels meet only through the free middle of the middle row,
# where the mapping pass crosses. Partial blockages at both mouths of that
# opening hold the cell density there to a half in global placement, and
# the legalizer then keeps the strips clear, which leaves them to wires.
set mouth 20.0
set opening_lx [expr {$core_lx + $wide + $halo}]
set opening_ux [expr {$core_ux - $wide - $halo}]
create_blockage -soft -max_density 50 -region [list $opening_lx $middle_y $opening_ux [expr {$middle_y + $mouth}]]
create_blockage -soft -max_density 50 -region [list $opening_lx [expr {$middle_y + $macro_height - $mouth}] $opening_ux [expr {$middle_y + $macro_height}]]

write_stage
