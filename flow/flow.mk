# ============================================================================
# flow.mk
# Synthesis, floorplan and placement targets for ulmod
# ============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ULMOD_ROOT   ?= $(abspath $(FLOW_DIR)/..)
FLOW_BUILD   ?= $(ULMOD_ROOT)/build/ulmod
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

include $(FLOW_DIR)/config.mk

export FLOW_DIR
export FLOW_BUILD
export ULMOD_ROOT

ORFS_WORK     = $(FLOW_BUILD)/orfs
ORFS_RESULTS  = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
SYNTH_NETLIST = $(ORFS_RESULTS)/1_2_yosys.v
HASH_DIR      = $(FLOW_BUILD)/hash
LOG_DIR_FLOW  = $(FLOW_BUILD)/logs
OPENROAD_RUN  = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# save_image needs a display, or none at all
export QT_QPA_PLATFORM ?= offscreen

.PHONY: synth floorplan place check_floorplan FORCE
FORCE:

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------

# A stage's hash file is rewritten only when the hash of its inputs and
# settings changes, so that make's date test follows content.
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's| .*/| |'; printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

SETTINGS = IFFT_LANES=$(IFFT_LANES) DIE_AREA=$(subst $() ,_,$(strip $(DIE_AREA))) \
           NUM_CORES=$(NUM_CORES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(HASH_DIR)/synth.sha: FORCE
	$(call content_hash,$(VERILOG_FILES) $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl,$(SETTINGS))

$(SYNTH_NETLIST): $(HASH_DIR)/synth.sha
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	  WORK_HOME=$(ORFS_WORK) ULMOD_ROOT=$(ULMOD_ROOT) \
	  ULMOD_UNITS="$(ULMOD_UNITS)" IFFT_LANES=$(IFFT_LANES) $@

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# OpenROAD stages
# ----------------------------------------------------------------------------

STAGE_COMMON = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/config.mk
CONSTRAINTS  = $(wildcard $(ULMOD_ROOT)/constraints/*.sdc)

# Stage name, script, input, output and the constraints if the stage reads
# them. The output is written under a temporary name, so that a stage that
# stops leaves nothing to reuse.
define openroad_stage
$(HASH_DIR)/$(1).sha: $(3) FORCE
	$$(call content_hash,$(3) $(FLOW_DIR)/$(2) $(STAGE_COMMON) $(5),$(SETTINGS))

$(4): $(HASH_DIR)/$(1).sha
	@mkdir -p $(LOG_DIR_FLOW) $(FLOW_BUILD)/reports
	cd $(ULMOD_ROOT) && STAGE_INPUT=$(3) STAGE_OUTPUT=$(4).part \
	  $(OPENROAD_RUN) $(FLOW_DIR)/$(2) > $(LOG_DIR_FLOW)/$(1).log 2>&1 \
	  || { tail -n 30 $(LOG_DIR_FLOW)/$(1).log; exit 1; }
	mv -f $(4).part $(4)
endef

$(eval $(call openroad_stage,2_1_floorplan,floorplan.tcl,$(SYNTH_NETLIST),$(FLOW_BUILD)/2_1_floorplan.odb))
$(eval $(call openroad_stage,2_2_macros,macros.tcl,$(FLOW_BUILD)/2_1_floorplan.odb,$(FLOW_BUILD)/2_2_macros.odb))
$(eval $(call openroad_stage,2_3_scan,scan_replace.tcl,$(FLOW_BUILD)/2_2_macros.odb,$(FLOW_BUILD)/2_3_scan.odb))
$(eval $(call openroad_stage,2_4_grid,power_grid.tcl,$(FLOW_BUILD)/2_3_scan.odb,$(FLOW_BUILD)/2_4_grid.odb))
$(eval $(call openroad_stage,3_1_global,global_place.tcl,$(FLOW_BUILD)/2_4_grid.odb,$(FLOW_BUILD)/3_1_global.odb,$(CONSTRAINTS)))
$(eval $(call openroad_stage,3_1_spare,spare_cells.tcl,$(FLOW_BUILD)/3_1_global.odb,$(FLOW_BUILD)/3_1_spares.odb))
$(eval $(call openroad_stage,3_2_stitch,scan_stitch.tcl,$(FLOW_BUILD)/3_1_spares.odb,$(FLOW_BUILD)/3_2_stitched.odb))
$(eval $(call openroad_stage,3_3_repair,repair.tcl,$(FLOW_BUILD)/3_2_stitched.odb,$(FLOW_BUILD)/3_3_repaired.odb,$(CONSTRAINTS)))
$(eval $(call openroad_stage,3_4_detail,detail_place.tcl,$(FLOW_BUILD)/3_3_repaired.odb,$(FLOW_BUILD)/placed.odb,$(CONSTRAINTS)))
$(eval $(call openroad_stage,3_5_report,place_report.tcl,$(FLOW_BUILD)/placed.odb,$(FLOW_BUILD)/reports/place.json,$(CONSTRAINTS)))

floorplan: $(FLOW_BUILD)/2_4_grid.odb

place: $(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/reports/place.json

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

check_floorplan: $(FLOW_BUILD)/placed.odb
	cd $(ULMOD_ROOT) && CHECK_DESIGN=$(FLOW_BUILD)/placed.odb \
	  CHECK_FLOORPLAN=$(FLOW_BUILD)/2_1_floorplan.odb \
	  $(OPENROAD_RUN) $(ULMOD_ROOT)/scripts/check_floorplan.tcl
