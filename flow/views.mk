# ============================================================================
# views.mk
# Hand-off views of steppings A and B
# ============================================================================

VIEWS_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Read alone, the fragment takes the back end and stepping B itself
ifndef STEPB_BUILD
  include $(VIEWS_FLOW)/stepping_b.mk
endif

VIEWS_DIR   ?= $(abspath $(FLOW_BUILD)/../views)
VIEWS_CORES ?= 2
VIEWS_RUN   := openroad -no_init -no_splash -threads $(VIEWS_CORES) -exit
VIEW_FILES  := ulmod.gds ulmod.lef ulmod.v ulmod_pwr.v ulmod_slow.spef ulmod_fast.spef \
               ulmod_slow.lib ulmod_fast.lib ulmod_func.sdc ulmod_shift.sdc

.PHONY: views

# The final stage writes the SPEF of each corner beside the database
$(FINAL_DIR)/ulmod_slow.spef $(FINAL_DIR)/ulmod_fast.spef: $(FINAL_DIR)/ulmod.odb

# ----------------------------------------------------------------------------
# Constraints of the timing models
# ----------------------------------------------------------------------------

# The models are written without the port drivers, since the model would
# count the driving cell into every arc
MODEL_SDC := $(VIEWS_DIR)/model_sdc

$(MODEL_SDC)/ulmod_func.sdc: $(ULMOD_ROOT)/constraints/ulmod_func.sdc $(ULMOD_ROOT)/constraints/ulmod_environment.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $(ULMOD_ROOT)/constraints/ulmod_environment.sdc > $(@D)/ulmod_environment.sdc
	cp $(ULMOD_ROOT)/constraints/ulmod_func.sdc $@

# ----------------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------------

# Revision name and the folder of its finished layout
define revision_views
$(VIEWS_DIR)/$(1)/ulmod.gds: $(2)/ulmod.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/ulmod_%.spef: $(2)/ulmod_%.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/ulmod.lef: $(2)/ulmod.odb $(VIEWS_FLOW)/views_abstract.tcl
	mkdir -p $$(@D)
	VIEW_DATABASE=$(2)/ulmod.odb VIEW_DIR=$$(@D) \
	  $(VIEWS_RUN) $(VIEWS_FLOW)/views_abstract.tcl > $$(@D)/abstract.log 2>&1 \
	  || { tail -n 30 $$(@D)/abstract.log; exit 1; }

$(VIEWS_DIR)/$(1)/ulmod.v $(VIEWS_DIR)/$(1)/ulmod_pwr.v: $(VIEWS_DIR)/$(1)/ulmod.lef

$(VIEWS_DIR)/$(1)/ulmod_%.lib: $(2)/ulmod.odb $(VIEWS_DIR)/$(1)/ulmod_%.spef $(MODEL_SDC)/ulmod_func.sdc \
                               $(VIEWS_FLOW)/views_timing.tcl
	VIEW_CORNER=$$* VIEW_DATABASE=$(2)/ulmod.odb VIEW_SPEF=$(VIEWS_DIR)/$(1)/ulmod_$$*.spef \
	  VIEW_SDC=$(MODEL_SDC)/ulmod_func.sdc VIEW_LIBRARY=ulmod_$(1)_$$* VIEW_OUTPUT=$$@ \
	  $(VIEWS_RUN) $(VIEWS_FLOW)/views_timing.tcl > $$(@D)/model_$$*.log 2>&1 \
	  || { tail -n 30 $$(@D)/model_$$*.log; exit 1; }

# Each mode's constraints, resolved against the layout at the slow corner
$(VIEWS_DIR)/$(1)/ulmod_%.sdc: $(2)/ulmod.odb $(VIEWS_DIR)/$(1)/ulmod_slow.spef $(ULMOD_ROOT)/constraints/ulmod_%.sdc \
                               $(VIEWS_FLOW)/views_timing.tcl
	VIEW_CORNER=slow VIEW_DATABASE=$(2)/ulmod.odb VIEW_SPEF=$(VIEWS_DIR)/$(1)/ulmod_slow.spef \
	  VIEW_SDC=$(ULMOD_ROOT)/constraints/ulmod_$$*.sdc VIEW_OUTPUT=$$@ \
	  $(VIEWS_RUN) $(VIEWS_FLOW)/views_timing.tcl > $$(@D)/sdc_$$*.log 2>&1 \
	  || { tail -n 30 $$(@D)/sdc_$$*.log; exit 1; }

views: $(addprefix $(VIEWS_DIR)/$(1)/,$(VIEW_FILES))
endef

$(eval $(call revision_views,stepping_a,$(FINAL_DIR)))
$(eval $(call revision_views,stepping_b,$(STEPB_BUILD)))
