# ============================================================================
# power_grid.tcl
# Rails, TopMetal1 stripes and SRAM supply straps
# ============================================================================

source [file join $::env(FLOW_DIR) common.tcl]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The TopMetal1 stripes are the block's supply pins; TopMetal2 belongs to
# the chip and carries nothing here
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -spacing 4.00 -pitch 75.60 -offset 13.60

# Every rail takes a stack to each TopMetal1 stripe of its net. The core has
# no Metal5 stripes, because a Metal5 stripe runs along the rails and reaches
# a rail only by lying on it. pdngen then places one via array for the whole
# overlap and no stacks, so that rail is fed at a single point.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 straps. The
# Metal5 stripes that cross them take vias down and TopMetal1 vias up, and
# the tracks between stripes stay free for the signals over the macros.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -spacing 2.00 -pitch 80.64 -offset 10.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

set report [open [report_file power_grid.txt] w]
foreach net {VDD VSS} {
  puts $report "$net [check_power_grid -net $net]"
}
close $report

write_stage
