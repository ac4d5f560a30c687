# =============================================================================
# ulmod.toml
# Sign-off configuration of the flat level ulmod
# =============================================================================

include = ["signoff/ulmod.limits.toml", "signoff/ulmod.power.toml", "signoff/ulmod.common.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/ulmod/orfs/results/ihp-sg13g2/ulmod/base/1_2_yosys.v"
odb   = "build/ulmod/final/ulmod.odb"
gds   = "build/ulmod/final/ulmod.gds"

# -----------------------------------------------------------------------------
# Generated files
# -----------------------------------------------------------------------------

# The feed points, written again from the final layout's stripes
[[rebuilt]]
committed = "signoff/ulmod.power.toml"
built     = "build/ulmod/final/ulmod.power.toml"
