# =============================================================================
# ulmod.common.toml
# Modes, macros, crossings, scan and port budgets of both steppings
# =============================================================================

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
# Clock-domain crossings
# -----------------------------------------------------------------------------

# Each reset port clears its own domain through a two-stage reset
# synchronizer, which is the only logic that the port reaches. The
# synchronizer output clears one retiming stage in every unit and is its
# release, so every unit stage of a domain rises on one edge.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_rst_core.stage1_q", "u_rst_core.stage2_q"]
reason = "core reset, asserted at once and released through two clk_core stages"

[[crossing]]
scheme = "reset"
from   = ["rst_sample_n"]
to     = ["u_rst_sample.stage1_q", "u_rst_sample.stage2_q"]
reason = "sample reset, asserted at once and released through two clk_sample stages"

# Each reset port is also seen as a level in the other domain, so that a
# reset of one side alone clears both sides of the output FIFO
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_txout.u_fifo.u_core_seen.stage1_q"]
reason = "core reset level seen in clk_sample through two stages, for the FIFO read-side clear"

[[crossing]]
scheme = "reset"
from   = ["rst_sample_n"]
to     = ["u_txout.u_fifo.u_sample_seen.stage1_q"]
reason = "sample reset level seen in clk_core through two stages, for the FIFO write-side clear"

# Output FIFO pointers and status between clk_core and clk_sample
[[crossing]]
scheme = "synchroniser"
from   = ["u_txout.u_fifo.wr_gray", "u_txout.u_fifo.rd_gray", "u_txout.u_fifo.underrun", "u_txout.u_fifo.read_ready"]
reason = "Gray-coded pointers and single-bit status flags, each through two stages"

# The words are read under the read pointer, and only below the write
# pointer seen through its synchronizer
[[crossing]]
scheme = "qualified"
from   = ["u_txout.u_fifo.mem"]
to     = ["u_txout.fe_iq"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"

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
