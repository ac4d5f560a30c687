# ============================================================================
# backend.mk
# Clock tree, routing, fill and final views for ulmod
# ============================================================================

BACKEND_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Read alone, the fragment takes the block's settings itself
ifndef DESIGN_NAME
  ULMOD_ROOT ?= $(abspath $(BACKEND_DIR)/..)
  include $(BACKEND_DIR)/config.mk
  FLOW_DIR            ?= $(BACKEND_DIR)
  FLOW_BUILD          ?= $(ULMOD_ROOT)/build/ulmod
  export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
  export FLOW_DIR FLOW_BUILD ULMOD_ROOT
  export QT_QPA_PLATFORM ?= offscreen
endif

BACKEND_INPUT ?= $(FLOW_BUILD)/placed.odb
FINAL_DIR     := $(FLOW_BUILD)/final
BACKEND_HASH  := $(FLOW_BUILD)/hash
BACKEND_LOGS  := $(FLOW_BUILD)/logs
# The back end runs on more threads than placement. Each count is fixed,
# since a run repeats exactly only at the same count.
BACKEND_CORES ?= 12
BACKEND_RUN   := openroad -no_init -no_splash -threads $(BACKEND_CORES) -exit

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Leaves take 6 sinks, which keeps leaf wires short and leaves room under
# the fanout limit of 8 for the SRAM clock taps
export CTS_CLUSTER_SIZE     = 6
export CTS_CLUSTER_DIAMETER = 80
export CTS_BUF_DISTANCE     = 200
# Trunks and forks take the strong buffer, the tree builder's trees the
# next size down. With sg13g2_buf_16 in the trees, 209 of them took 5.1 mW
# of the tree stage's workload estimate on the placement of 9ccf338; with
# sg13g2_buf_8 the whole estimate fell from 69.25 to 66.01 mW
# (make power-tree-estimate).
export CTS_ROOT_BUFFER      = sg13g2_buf_16
export CTS_TREE_BUFFERS     = sg13g2_buf_8
export CTS_TREE_ROOT_BUFFER = sg13g2_buf_8
export CTS_LEAF_BUFFER      = sg13g2_buf_4
export CTS_REGION_BUFFER    = sg13g2_buf_4

# Register clock gates from synthesis: registers for each copy of a gate
# and their half-perimeter. sign-off holds clock pins to 150 ps at the
# typical corner; a copy driving 8 registers within 50 um gave 158 ps on
# the layout of 9ccf338.
export CLOCK_GATE_REGISTERS = 8
export CLOCK_GATE_SPAN      = 50

# Slow-corner estimate of the slew at a register clock pin, over which a
# gate copy is split in two and a leaf buffer sized up. On the layout of
# 9ccf338, pins that this estimate put at 0.17 to 0.18 ns read at most
# 132 ps at sign-off's typical corner, and those over 150 ps read 0.22 ns
# or more here.
export CLOCK_PIN_SLEW       = 0.18

# Window of register arrival (slow corner, placement parasitics) held after
# the tree: the latest at most, and the spread below it, against the
# specification's 2.7 ns and 0.6 ns. The estimate read 2.725 ns where
# sign-off's clock check read 2.703 on the layout of 9ccf338, and 0.514 ns
# of skew where it read 0.548.
export CLOCK_LATE_NS        = 2.65
export CLOCK_WINDOW_NS      = 0.45

# Small buffer for delay only, at a fork or at a leaf's input, and its
# delay at the slow corner driving another's input (0.12 to 0.13 ns on the
# tree of 9ccf338's placement)
export CLOCK_PAD_BUFFER     = sg13g2_buf_2
export CLOCK_PAD_STAGE      = 0.12

# A spare flop joins a leaf with room within this reach, and otherwise
# shares a leaf of its own with its neighbours
export SPARE_LEAF_REACH = 100
export SPARE_LEAF_DELAY = 0.20

# Half-perimeter of a leaf of spare flops. Groups of up to 6 with no limit
# on their spread gave 406 ps at the typical corner on the layout of 9ccf338.
export SPARE_LEAF_SPAN  = 60

# A trunk buffer drives 400 um at the slow corner with a slew under 60 ps;
# shorter steps only add stages to the insertion delay
export CLOCK_TRUNK_STEP = 400

# SRAM clock pins lead the mean register arrival at the slow corner. On the
# layout of 6139f68 a lead of 0.30 ns put u_ifft_buf0's clock pin 0.611 ns
# before the latest register, over the 0.6 ns skew limit, while the SRAM read
# paths into their rdata registers had 1.17 ns or more of setup slack and the
# writes 1.88 ns. A lead of 0.10 ns keeps a small hold margin at the SRAM
# inputs and leaves the skew about 0.2 ns under the limit.
export SRAM_CLOCK_LEAD = 0.10

# Setup margin of the repair after the tree. On the layout of e67a89f the
# worst endpoints read 1.2 ns better at global route than routed; with the
# repairs' own slew and load limits (common.tcl) the rest is left to this
# margin and the routed-layout ECO.
export SETUP_REPAIR_MARGIN = 0.30
export HOLD_REPAIR_MARGIN  = 0.10

# Setup margin of the repairs at global route. On the ten worst endpoints
# of e3d2404 (runs/signoff_e3d2404.rst, section 3) global route reads 0.30
# to 0.47 ns worse than sign-off, so a margin of 0.30 was never reached, and
# the stage took 51 to 63 minutes. At -0.25 the least
# pessimistic of them would still sign off at +0.05 ns; the routed
# layout's ECO repairs the rest on extracted parasitics.
export GRT_SETUP_REPAIR_MARGIN = -0.25

# Margins of the repair on the routed layout's extracted parasitics
export ECO_SETUP_MARGIN = 0.02
export ECO_HOLD_MARGIN  = 0.03

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity the route stages hold back per layer. The placement was judged
# with 0.50, 0.40 and 0.10; after the tree, repair and the antenna diodes,
# 15 edges at the west corner of the lower mouth ended over capacity with
# those, so Metal2 and Metal3 hold back less here.
export GRT_ADJUST_METAL2 = 0.40
export GRT_ADJUST_METAL3 = 0.30
export GRT_ADJUST_METAL4 = 0.10
export GRT_ADJUST_METAL5 = 0.10

export ANTENNA_CELL        = sg13g2_antennanp
export ANTENNA_ITERATIONS  = 5
export ROUTE_END_ITERATION = 64

# ----------------------------------------------------------------------------
# Fill and stream
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells break the Metal1 spacing rule here
export FILLER_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

STREAM_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
              $(ADDITIONAL_LEFS)
STREAM_GDS  = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)

# The SRAM libraries hold empty placeholder cells for their bit kit
STREAM_ALLOW_EMPTY = RM_IHPSG13_[0-9]P_BITKIT_16x2_.*

.PHONY: cts route final FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

define backend_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's| .*/| |'; printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

BACKEND_COMMON   = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/route_report.tcl $(FLOW_DIR)/config.mk \
                   $(BACKEND_DIR)/backend.mk $(wildcard $(ULMOD_ROOT)/constraints/*.sdc)
BACKEND_SETTINGS = BACKEND_CORES=$(BACKEND_CORES) IFFT_LANES=$(IFFT_LANES)

# Stage name, script, input and output. The output is written under a
# temporary name, so that a stage that stops leaves nothing to reuse.
define backend_stage
$(BACKEND_HASH)/$(1).sha: $(3) FORCE
	$$(call backend_hash,$(3) $(FLOW_DIR)/$(2) $(BACKEND_COMMON),$(BACKEND_SETTINGS))

$(4): $(BACKEND_HASH)/$(1).sha
	@mkdir -p $(BACKEND_LOGS) $(FLOW_BUILD)/reports $(FINAL_DIR)
	cd $(ULMOD_ROOT) && STAGE_NAME=$(1) STAGE_INPUT=$(3) STAGE_OUTPUT=$(4).part \
	  $(BACKEND_RUN) $(FLOW_DIR)/$(2) > $(BACKEND_LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(BACKEND_LOGS)/$(1).log; exit 1; }
	mv -f $(4).part $(4)
endef

$(eval $(call backend_stage,4_cts,cts.tcl,$(BACKEND_INPUT),$(FLOW_BUILD)/4_cts.odb))
$(eval $(call backend_stage,5_1_grt,route_global.tcl,$(FLOW_BUILD)/4_cts.odb,$(FLOW_BUILD)/5_1_grt.odb))
$(eval $(call backend_stage,5_2_route,route_detail.tcl,$(FLOW_BUILD)/5_1_grt.odb,$(FLOW_BUILD)/5_2_route.odb))
$(eval $(call backend_stage,5_3_eco,route_eco.tcl,$(FLOW_BUILD)/5_2_route.odb,$(FLOW_BUILD)/5_3_eco.odb))
$(eval $(call backend_stage,6_1_fill,finish_fill.tcl,$(FLOW_BUILD)/5_3_eco.odb,$(FLOW_BUILD)/6_1_fill.odb))
$(eval $(call backend_stage,6_2_final,finish_final.tcl,$(FLOW_BUILD)/6_1_fill.odb,$(FINAL_DIR)/ulmod.odb))

# The final stage also writes the DEF, netlist and pictures beside the
# database
$(FINAL_DIR)/ulmod.def $(FINAL_DIR)/ulmod.v: $(FINAL_DIR)/ulmod.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(BACKEND_HASH)/6_3_stream.sha: $(FINAL_DIR)/ulmod.def FORCE
	$(call backend_hash,$(FINAL_DIR)/ulmod.def $(FLOW_DIR)/finish_stream.py $(BACKEND_DIR)/backend.mk,)

$(FINAL_DIR)/ulmod.gds: $(BACKEND_HASH)/6_3_stream.sha
	cd $(FINAL_DIR) && klayout -zz -r $(FLOW_DIR)/finish_stream.py \
	  -rd design=$(DESIGN_NAME) -rd def_file=$(FINAL_DIR)/ulmod.def \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDS)" \
	  -rd allow_empty='$(STREAM_ALLOW_EMPTY)' -rd out_file=$@.part \
	  > $(BACKEND_LOGS)/6_3_stream.log 2>&1 \
	  || { tail -n 30 $(BACKEND_LOGS)/6_3_stream.log; exit 1; }
	mv -f $@.part $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

cts: $(FLOW_BUILD)/4_cts.odb

route: $(FLOW_BUILD)/5_2_route.odb

final: $(FINAL_DIR)/ulmod.odb $(FINAL_DIR)/ulmod.gds
