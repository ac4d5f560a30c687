# =============================================================================
# checks.mk
# Project checks of the targets that signoff does not measure
# =============================================================================

CHECKS_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT     ?= $(abspath $(CHECKS_DIR)/..)
CHECKS_BUILD    ?= $(CHECKS_ROOT)/build/checks
CHECKS_FINAL    ?= $(or $(FLOW_BUILD),$(CHECKS_ROOT)/build/ulmod)/final
CHECKS_ODB      ?= $(CHECKS_FINAL)/ulmod.odb
CHECKS_CTS_ODB  ?= $(CHECKS_ODB)
CHECKS_GDS      ?= $(CHECKS_FINAL)/ulmod.gds
CHECKS_NETLIST  ?= $(CHECKS_ODB)
CHECKS_MODES    ?= func=constraints/ulmod_func.sdc shift=constraints/ulmod_shift.sdc
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
PYTHON_EXE      ?= python3
CHECKS_OPENROAD := timeout 3600 openroad -no_init -no_splash -exit

# The flow's corner views, when its settings are not loaded
CHECKS_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(1)_c2_bm_bist_$(2).lib
SLOW_LIB_FILES  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach m,1024x64 1024x32 512x64,$(call CHECKS_SRAM_LIBS,$(m),slow_1p08V_125C))
FAST_LIB_FILES  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(foreach m,1024x64 1024x32 512x64,$(call CHECKS_SRAM_LIBS,$(m),fast_1p32V_m55C))

.PHONY: checks check-xprop check-scan check-clock-tree check-spare check-topmetal2 check-tests power-estimate power-tree-estimate

checks: check-xprop check-scan check-clock-tree check-spare check-topmetal2

check-xprop:
	cd $(CHECKS_ROOT) && XPROP_BUILD=$(CHECKS_BUILD)/xprop scripts/xprop_check

check-scan:
	cd $(CHECKS_ROOT) && SCAN_BUILD=$(CHECKS_BUILD)/scan scripts/scan_shift_check $(CHECKS_NETLIST)

check-clock-tree:
	cd $(CHECKS_ROOT) && CLOCK_DB=$(CHECKS_CTS_ODB) CLOCK_MODES="$(CHECKS_MODES)" \
	  CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  $(CHECKS_OPENROAD) scripts/clock_tree_check.tcl

check-spare:
	cd $(CHECKS_ROOT) && SPARE_DB=$(CHECKS_ODB) $(CHECKS_OPENROAD) scripts/spare_check.tcl

check-topmetal2:
	cd $(CHECKS_ROOT) && $(PYTHON_EXE) scripts/topmetal2_check.py $(CHECKS_GDS)

# Workload power of one database, from placement on. It is an estimate for
# design changes and not among the checks.
POWER_ODB ?= $(or $(FLOW_BUILD),$(CHECKS_ROOT)/build/ulmod)/4_cts.odb

power-estimate:
	cd $(CHECKS_ROOT) && POWER_BUILD=$(CHECKS_BUILD)/power scripts/power_estimate $(abspath $(POWER_ODB))

# The same by the activity of an earlier sign-off run, for a netlist with
# register clock gates, which power_estimate cannot simulate
POWER_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff/ulmod

power-tree-estimate:
	@mkdir -p $(CHECKS_BUILD)/power_tree
	cd $(CHECKS_ROOT) && POWER_ODB=$(abspath $(POWER_ODB)) \
	  POWER_ACTIVITY=$(abspath $(POWER_SIGNOFF))/activity/activity.tcl \
	  POWER_PORTS=$(abspath $(POWER_SIGNOFF))/power/ports.sdc \
	  POWER_OUT=$(CHECKS_BUILD)/power_tree/instances.tsv \
	  $(CHECKS_OPENROAD) scripts/power_tree_estimate.tcl > $(CHECKS_BUILD)/power_tree/power.log 2>&1; \
	  status=$$?; grep power_tree_estimate: $(CHECKS_BUILD)/power_tree/power.log; \
	  [ $$status -eq 0 ] && grep -q "power_tree_estimate: total" $(CHECKS_BUILD)/power_tree/power.log

# Each check on small good and bad inputs, quick enough for CI
check-tests:
	cd $(CHECKS_ROOT) && SELFTEST_BUILD=$(CHECKS_BUILD)/selftest PYTHON_EXE=$(PYTHON_EXE) tests/scripts/run
