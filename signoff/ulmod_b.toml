# =============================================================================
# ulmod_b.toml
# Sign-off configuration of stepping B
# =============================================================================

include = ["signoff/ulmod.limits.toml", "signoff/ulmod.power.toml", "signoff/ulmod.common.toml",
           "signoff/ulmod_b.limits.toml"]
design  = "build/stepping_b/src/design.json"
patience = 4

# The patched RTL is synthesized with stepping A's settings, and the layout
# is the metal change on stepping A's final database
[files]
synth = "build/ulmod_b_synth/orfs/results/ihp-sg13g2/ulmod/base/1_2_yosys.v"
odb   = "build/ulmod_b/ulmod.odb"
gds   = "build/ulmod_b/ulmod.gds"

# -----------------------------------------------------------------------------
# Metal-only change
# -----------------------------------------------------------------------------

# The layers listed are held as they are, and Metal1 to Metal5 with their
# vias may change
[frozen]
start  = "build/ulmod/final/ulmod.odb"
keep   = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Stepping B rewires spare cells of stepping A on Metal1 to Metal5 and their vias only, so only those masks change. Every cell, the clock tree, the pins, the outline and the grid layers above Metal5 stay as in stepping A."
