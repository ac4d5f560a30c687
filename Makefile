# =============================================================================
# Makefile
# Build, test and sign-off targets of Athlone-ULMOD
# =============================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
SIGNOFF      ?= signoff
CONFIG       := signoff/ulmod.toml
JOBS         ?= 8
BUILD        := build

RTL_FILES    := rtl/ulmod_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
                $(sort $(wildcard rtl/sched/*.sv)) $(sort $(wildcard rtl/precoder/*.sv)) \
                $(sort $(wildcard rtl/mapper/*.sv)) $(sort $(wildcard rtl/ifft/*.sv)) \
                $(sort $(wildcard rtl/txout/*.sv)) rtl/ulmod.sv

.PHONY: help lint cases bench mutants coverage function early check-floorplan feed-points ci signoff units correlation clean

help:
	@echo "make lint | cases | bench | mutants | coverage | synth | floorplan | place | early | check-floorplan | ci | signoff"

# -----------------------------------------------------------------------------
# RTL and model
# -----------------------------------------------------------------------------

SRAM_MODELS  := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                RM_IHPSG13_1P_1024x32_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v)
CELL_MODELS  := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v

lint:
	@for lanes in 2 4; do \
	  verilator --lint-only -Wall -Wno-fatal +define+FUNCTIONAL --top-module ulmod -GIFFT_LANES=$$lanes \
	    $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) > $(BUILD)/lint_$$lanes.log 2>&1; \
	  if grep -q "%Error" $(BUILD)/lint_$$lanes.log; then grep "%Error" $(BUILD)/lint_$$lanes.log; exit 1; fi; \
	  echo "lint IFFT_LANES=$$lanes: no errors, $$(grep -c '%Warning' $(BUILD)/lint_$$lanes.log) warnings"; \
	done

cases:
	$(PYTHON) tests/gen_cases.py

units:
	tests/unit/sched/run.sh
	$(PYTHON) tests/unit/precoder/run_precoder.py
	tests/unit/mapper/run
	$(PYTHON) tests/unit/ifft/run_ifft_test.py
	tests/unit/txout/run.sh

# -----------------------------------------------------------------------------
# Sign-off checks that need only the sources
# -----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only coverage --out $(BUILD)/signoff/coverage

function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

# -----------------------------------------------------------------------------
# Physical flow
# -----------------------------------------------------------------------------

-include flow/flow.mk
-include flow/backend.mk
-include scripts/checks.mk
-include scripts/flow_gates.mk
-include eco/eco.mk
-include flow/stepping_b.mk
-include flow/views.mk

PLACED_ODB   ?= $(FLOW_BUILD)/placed.odb

early: $(PLACED_ODB)
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

check-floorplan: check_floorplan

# IR-drop feed points of the sign-off configuration, from the grid
feed-points: $(FLOW_BUILD)/2_4_grid.odb
	FEED_DB=$< FEED_OUT=signoff/ulmod.power.toml openroad -no_init -no_splash -exit scripts/feed_points.tcl

# CI stops at the placed database. The placement report, whose trial global
# route takes longer than placement itself, is left to make place and
# make signoff.
ci: lint units function $(FLOW_BUILD)/placed.odb flow-gates early check-floorplan flow-gates-test check-tests

# Both revisions from the sources: stepping A to GDS, the sign-off command
# and the project's own checks on it, then stepping B's metal change on
# stepping A's database, its sign-off and the GDS XOR below Metal1.
#
# The two sign-offs run one after the other, each with every core of the
# machine. The rtl check matches registers that synthesis removed or merged
# in a search with a fixed time budget of its own, and that time includes
# the waits of its solver runs for a free core. Within a whole run every
# other check draws on the same cores, so the search needs them all; beside
# a second sign-off, or with seven cores, it ran out of time and left
# registers without a partner, which the check then reported as different
# from the RTL. Stepping B's build runs beside stepping A's sign-off, since
# it uses none of the sign-off's cores, and the project's checks, which read
# stepping A's parasitics, run while stepping B is built. Each step writes a
# log under build/ that is printed when it ends. Every step runs even when
# an earlier one fails, and the target fails if any does.
SIGNOFF_OUT   := $(BUILD)/signoff/ulmod
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= $(shell nproc)

signoff: final $(FLOW_BUILD)/reports/place.json
	FEED_DB=$(FINAL_DIR)/ulmod.odb FEED_OUT=$(FINAL_DIR)/ulmod.power.toml \
	  openroad -no_init -no_splash -exit scripts/feed_points.tcl
	@status=0; rm -f $(BUILD)/signoff_ulmod.rc $(BUILD)/signoff_checks.rc; \
	$(MAKE) --no-print-directory stepping-b stepping-b-synth > $(BUILD)/signoff_stepping_b_build.log 2>&1 & build_b=$$!; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_ulmod.log 2>&1; \
	echo $$? > $(BUILD)/signoff_ulmod.rc; \
	cat $(BUILD)/signoff_ulmod.log; \
	{ $(MAKE) --no-print-directory -k checks \
	    CLOCK_SPEF_SLOW=$(abspath $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef) \
	    CLOCK_SPEF_FAST=$(abspath $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef) \
	    > $(BUILD)/signoff_checks.log 2>&1; \
	  echo $$? > $(BUILD)/signoff_checks.rc; } & checks=$$!; \
	if wait $$build_b; then built_b=1; else built_b=0; fi; \
	wait $$checks; \
	cat $(BUILD)/signoff_checks.log; \
	if [ $$built_b = 1 ]; then \
	  tail -n 5 $(BUILD)/signoff_stepping_b_build.log; \
	  $(SIGNOFF) run signoff/ulmod_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory stepping-b-xor || status=1; \
	else \
	  tail -n 30 $(BUILD)/signoff_stepping_b_build.log; \
	  echo "signoff: stepping B was not built"; status=1; \
	fi; \
	for step in ulmod checks; do \
	  if [ "$$(cat $(BUILD)/signoff_$$step.rc 2>/dev/null)" != 0 ]; then \
	    echo "signoff: $$step did not pass"; status=1; \
	  fi; \
	done; \
	exit $$status

# Sign-off's worst endpoints against the flow's stages on the same layout
correlation:
	$(PYTHON) scripts/timing_correlation.py $(SIGNOFF_OUT)/timing/func \
	  "Placement=$(FLOW_BUILD)/reports/place_endpoints.tsv" \
	  "Global route=$(FLOW_BUILD)/reports/5_1_grt_endpoints.tsv" \
	  "Routed=$(FLOW_BUILD)/reports/5_2_route_endpoints.tsv" \
	  "Final=$(FLOW_BUILD)/reports/6_2_final_endpoints.tsv"

clean:
	rm -rf $(BUILD)/*
