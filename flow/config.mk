# ============================================================================
# config.mk
# Flow settings for the ulmod block
# ============================================================================

ULMOD_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = ulmod
export DESIGN_NICKNAME = ulmod

# Fixed thread count, so that placement repeats run to run
export NUM_CORES = 4

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------

ULMOD_UNITS ?= $(sort $(wildcard $(ULMOD_ROOT)/rtl/common/*.sv) \
                      $(wildcard $(ULMOD_ROOT)/rtl/sched/*.sv) \
                      $(wildcard $(ULMOD_ROOT)/rtl/precoder/*.sv) \
                      $(wildcard $(ULMOD_ROOT)/rtl/mapper/*.sv) \
                      $(wildcard $(ULMOD_ROOT)/rtl/ifft/*.sv) \
                      $(wildcard $(ULMOD_ROOT)/rtl/txout/*.sv))

export VERILOG_FILES = $(ULMOD_ROOT)/rtl/ulmod_pkg.sv \
                       $(ULMOD_UNITS) \
                       $(ULMOD_ROOT)/rtl/ulmod.sv

export IFFT_LANES ?= 2
export VERILOG_TOP_PARAMS = IFFT_LANES $(IFFT_LANES)

SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS   = RM_IHPSG13_1P_1024x64_c2_bm_bist \
                RM_IHPSG13_1P_1024x32_c2_bm_bist \
                RM_IHPSG13_1P_512x64_c2_bm_bist
STD_LIB_DIR   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# The SRAMs ship no -40 C view: their fast corner is the -55 C one
export SLOW_LIB_FILES = $(STD_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STD_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(STD_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS        = slow fast

# Synthesis maps against the slow corner, where timing is signed off
export LIB_FILES       = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

export SDC_FILE        = $(ULMOD_ROOT)/constraints/ulmod_func.sdc
export SDC_SHIFT_FILE  = $(ULMOD_ROOT)/constraints/ulmod_shift.sdc

# Setup slack that the flow's repairs of stepping A keep on the paths that
# stepping B's change extends (common.tcl)
export STEPB_SETUP_MARGIN = 1.3
export ABC_CLOCK_PERIOD_IN_PS = 9300

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang

# The flow's own script keeps every register of the RTL in the netlist under
# its own name, with register arrays by word and state machines as written
export SYNTH_SCRIPT = $(ULMOD_ROOT)/flow/synth.tcl

# The speed script gives slow logic on this kit, and ABC's buffers are
# removed again at the floorplan
export ABC_AREA           = 1
export CLOCK_GATE_MIN_REGISTERS = 4
export REMOVE_ABC_BUFFERS = 1

# The five units and the SRAM wrappers keep their own level, so that cells
# count per unit and the macros keep the paths that the floorplan names.
# The front end names each instance's module apart (module$top.path), and
# everything below them is flattened into its unit.
ifeq ($(IFFT_LANES),4)
  IFFT_BANKS = $(foreach b,0 1 2,ulmod_sram_512x64$$ulmod.u_ifft_buf$(b).g_two.u_bank0 \
                                 ulmod_sram_512x64$$ulmod.u_ifft_buf$(b).g_two.u_bank1)
else
  IFFT_BANKS = $(foreach b,0 1 2,ulmod_sram_1024x64$$ulmod.u_ifft_buf$(b).g_one.u_bank0)
endif

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export SYNTH_KEEP_MODULES      = $(foreach u,sched precoder mapper ifft txout,ulmod_$(u)$$ulmod.u_$(u)) \
                                 $(foreach b,0 1 2,ulmod_sram_1024x64$$ulmod.u_prec_buf$(b)) \
                                 ulmod_sram_1024x32$$ulmod.u_twiddle \
                                 $(IFFT_BANKS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PLACE_SITE        = CoreSite
export TARGET_UTILIZATION = 0.53
export DIE_ASPECT_RATIO  = 1.5
export CORE_MARGIN_X     = 12.00
export CORE_MARGIN_Y     = 11.34

# The outline fixed at RTL freeze from the synthesized area of a77a311
# (runs/freeze.rst), "lx ly ux uy" in um. Later RTL changes keep it.
export DIE_AREA ?= 0 0 2313.60 1542.24

export MACRO_HALO        = 12.0
export MACRO_GAP         = 12.0
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PIN_LAYER_WEST    = Metal3
export PIN_LAYER_EAST    = Metal3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CORE_CHAINS = 15
export SCAN_MAX_LENGTH  = 800

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Target density just above the cells' own fill of the free area (70% after
# the placer's timing buffers), so that no part of a channel packs tighter
export PLACE_DENSITY      = 0.72
export SETUP_SLACK_MARGIN = 0.0

# Timing-driven reweighting only once the cells have spread: at the
# placer's default first overflow (79%) the rebuffering stops on RSZ-2008
# while fenced cells are still bunched
export PLACE_TIMING_OVERFLOW = 30 15

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Share of the standard-cell area at the spare stage. It is set above the
# specification's 3% because the tree, hold repair and antennas add to the
# area after this stage.
export SPARE_AREA_SHARE   = 0.036

# Reach that the groups are laid out for, 10 um short of the specification's
# 60 um for the shifts off the mouth blockages and the row ends
export SPARE_REACH        = 50.0
export SPARE_CLOCK        = clk_core

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Capacity held back per layer, in the placement estimate and in routing.
# After the clock tree, holding back 0.65, 0.50 and 0.15 left 91 overflow
# on Metal3 and Metal5 in channel B's west end, with Metal4 at 31% use;
# these values route it with none and leave Metal2 and Metal3 below 63%.
# Metal5 has no cell pins to reach and carries the long buses over the
# macros.
export ROUTE_ADJUST_METAL2 = 0.50
export ROUTE_ADJUST_METAL3 = 0.40
export ROUTE_ADJUST_UPPER  = 0.10
export ROUTE_ADJUST_METAL5 = 0.10
