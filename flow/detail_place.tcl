# ============================================================================
# detail_place.tcl
# Legal placement and mirroring
# ============================================================================

source [file join $::env(FLOW_DIR) common.tcl]

read_flow_constraints

# ----------------------------------------------------------------------------
# Antenna diodes at the SRAM edges
# ----------------------------------------------------------------------------

# The SRAMs' abstracts carry no antenna areas, so the flow's and sign-off's
# antenna checks pass nets whose gate lies inside an SRAM, while the strict
# deck on the layout of 6139f68 marked ten such gates over a ratio of 220 at
# SRAM inputs (runs/antenna_strict.rst). Every SRAM signal input but the
# clock, and every gate that an SRAM output drives, gets a diode beside it
# before the tree and global routing, so that the router's long Metal3 and
# Metal4 runs into the macro always end at a diffusion. The clock pins are
# left out: the tree reconnects them to short taps beside the macro.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "detail_place: no sg13g2_antennanp in the libraries"
}
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diodes 0
proc add_diode {iterm x y} {
  global block diode_master diodes
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [string match *CLK [$mterm getName]]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Beside the pin, a row outside the macro edge that the pin lies on;
      # the legalizer takes it to the nearest free site
      lassign [$iterm getAvgXY] ok x y
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - 2 * $row_height}]
      } else {
        set y [expr {[$box yMax] + $row_height}]
      }
      add_diode $iterm $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          set sink_box [[$sink getInst] getBBox]
          add_diode $sink [$sink_box xMax] [$sink_box yMin]
        }
      }
    }
  }
}
puts "detail_place: $diodes antenna diodes at SRAM pins"

# Legalizing after timing repair moves cells; repair slew and load again
# on the legal placement before the last pass
detailed_placement
estimate_parasitics -placement
repair_design -match_cell_footprint -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers added by this stage get their supply pins
global_connect

write_stage
