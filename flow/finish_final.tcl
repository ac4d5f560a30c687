# ============================================================================
# finish_final.tcl
# Final database, DEF, netlist, timing and pictures
# ============================================================================

# Timing as sign-off reads it, without the repairs' stepping B margin
set ::final_report 1
source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(FLOW_DIR) route_report.tcl]

set final_dir [file dirname $::env(STAGE_OUTPUT)]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The tree builder names the buffers and nets below a region net that holds
# a / with the / escaped (clkbuf_leaf_0_u_ifft\/clknet_region_3_...), about
# 1,000 of each in the gated trees. A SPEF reader drops the escape, finds no
# such net, and leaves it without parasitics, so the names take a plain /,
# as everywhere else in the flat layout.
set unescaped 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first "\\/" $name] >= 0} {
    set plain [string map {"\\/" "/"} $name]
    if {![$object rename $plain]} {
      error "finish_final: could not rename $name"
    }
    incr unescaped
  }
}
figure unescaped_names $unescaped

# Verilog keeps nets and instances in one name space. The spare stage
# named each inverter's output net after the inverter (662 nets), which
# stopped every netlist reader, so such a net takes a suffix here.
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $instance_names $name]} {
    if {![$net rename ${name}_net]} {
      error "finish_final: could not rename net $name"
    }
    incr renamed
  }
}
figure renamed_nets $renamed

# Extraction drops the router's patches, so every view is written first
global_connect
write_stage
write_def [file join $final_dir ulmod.def]
write_verilog -remove_cells $::env(FILLER_CELLS) [file join $final_dir ulmod.v]

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# The timer counts the extracted parasitics only once they are read back
set spefs [extract_corners $::env(STAGE_OUTPUT) [file join $final_dir ulmod]]

# A / inside a name comes out escaped as \/, which a reader with | as the
# divider keeps (route_eco.tcl)
dict for {corner spef} $spefs {
  exec sed -i {s#\\/#/#g} $spef
}
read_built_constraints -placement
read_corner_spefs $spefs

timing_figures
clock_figures
cell_figures
write_figures

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

stage_picture final_layout {{Nets/Power false} {Nets/Ground false}}
