# ============================================================================
# views_abstract.tcl
# LEF abstract and netlists of a finished layout
# ============================================================================

read_db $::env(VIEW_DATABASE)
set out_dir $::env(VIEW_DIR)

# Pins stay on their edges and the TopMetal1 stripes are the supply pins;
# every other shape becomes an obstruction of its layer
write_abstract_lef -bloat_occupied_layers [file join $out_dir ulmod.lef]

write_verilog -remove_cells $::env(FILLER_CELLS) [file join $out_dir ulmod.v]
write_verilog -include_pwr_gnd -remove_cells $::env(FILLER_CELLS) [file join $out_dir ulmod_pwr.v]
