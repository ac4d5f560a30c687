# =============================================================================
# ulmod.toml
# Sign-off configuration of the flat level ulmod
# =============================================================================

include = ["signoff/ulmod.limits.toml", "signoff/ulmod.power.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/ulmod/orfs/results/ihp-sg13g2/ulmod/base/1_2_yosys.v"
odb   = "build/ulmod/final/ulmod.odb"
gds   = "build/ulmod/final/ulmod.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ulmod_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ulmod_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# -----------------------------------------------------------------------------
# Generated files
# -----------------------------------------------------------------------------

# The feed points, written again from the final layout's stripes
[[rebuilt]]
committed = "signoff/ulmod.power.toml"
built     = "build/ulmod/final/ulmod.power.toml"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# -----------------------------------------------------------------------------
# Port budgets the specification leaves to the project
# -----------------------------------------------------------------------------

# Scan ports in functional mode carry no traffic, but are held to a budget
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every port in scan shift, from the tester's 25 MHz
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
