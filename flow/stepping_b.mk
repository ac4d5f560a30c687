# ============================================================================
# stepping_b.mk
# Stepping B metal change, its synthesis and GDS
# ============================================================================

STEPB_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON    ?= python3

# Read alone, the fragment takes the block's settings and the back end's
ifndef FINAL_DIR
  include $(STEPB_DIR)/backend.mk
endif

STEPB_BUILD   ?= $(abspath $(FLOW_BUILD)/../ulmod_b)
STEPB_INPUT   ?= $(FINAL_DIR)/ulmod.odb
STEPB_SYNTH   ?= $(abspath $(FLOW_BUILD)/../ulmod_b_synth)
STEPB_CORES   ?= 4
STEPB_RUN     := openroad -no_init -no_splash -threads $(STEPB_CORES) -exit

# The patched copy of the sources, which eco/eco.mk makes
STEPB_SOURCES ?= build/stepping_b/src

.PHONY: stepping-b stepping-b-xor stepping-b-synth

# ----------------------------------------------------------------------------
# Metal change on the routed database
# ----------------------------------------------------------------------------

# Stepping B follows the content of stepping A's final database and DEF,
# not their dates. Both are order-only prerequisites, so that make builds
# them when they are missing, and stepping_a.sha holds their checksums: it
# is rewritten only when a checksum changes, and stepping B's first stage
# depends on it. A new stepping A so rebuilds stepping B, and a stepping A
# rebuilt to the same bytes, or only touched, does not.
STEPB_START_DEF ?= $(basename $(STEPB_INPUT)).def
STEPB_START_GDS ?= $(basename $(STEPB_INPUT)).gds
STEPB_START_SHA := $(STEPB_BUILD)/stepping_a.sha

$(STEPB_START_SHA): FORCE | $(STEPB_INPUT) $(STEPB_START_DEF)
	@mkdir -p $(@D)
	@set -o pipefail; sha256sum $(STEPB_INPUT) $(STEPB_START_DEF) | sed 's| .*/| |' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; \
	  else mv -f $@.new $@; echo "stepping B: stepping A's final database is new"; cat $@; fi

# Spare cells rewired, the touched nets left without wires
$(STEPB_BUILD)/eco_patched.odb: $(STEPB_START_SHA) $(STEPB_DIR)/eco_b.tcl $(STEPB_DIR)/common.tcl $(STEPB_DIR)/route_report.tcl \
                                | $(STEPB_INPUT)
	@mkdir -p $(STEPB_BUILD)/logs $(STEPB_BUILD)/reports
	cd $(ULMOD_ROOT) && FLOW_BUILD=$(STEPB_BUILD) STAGE_NAME=eco_b STAGE_INPUT=$(STEPB_INPUT) \
	  STAGE_OUTPUT=$@.part $(STEPB_RUN) $(STEPB_DIR)/eco_b.tcl > $(STEPB_BUILD)/logs/eco_b.log 2>&1 \
	  || { tail -n 30 $(STEPB_BUILD)/logs/eco_b.log; exit 1; }
	mv -f $@.part $@

$(STEPB_BUILD)/eco_patched.def $(STEPB_BUILD)/eco_touched.txt: $(STEPB_BUILD)/eco_patched.odb

# Touched nets routed with every other net held as special wiring. Held
# nets in a violation are routed too, in up to four rounds, and
# eco_routed.txt lists every net that the route gave new wiring.
# A round stops after 16 router iterations: a violation against held wiring
# cannot be mended inside a round, only by freeing that wiring in the next.
# On the layout of 2cf873d the first round reached 6 violations at
# iteration 7 and still held 5 at iteration 62, after 50 minutes, most of
# them in stubborn-tile passes of 1.5 to 11 minutes each.
STEPB_ROUTE_ROUNDS ?= 4
STEPB_ROUTE_END_ITERATION ?= 16
$(STEPB_BUILD)/eco_routed.def: $(STEPB_BUILD)/eco_patched.def $(STEPB_BUILD)/eco_touched.txt $(STEPB_DIR)/eco_b_route.tcl \
                                $(STEPB_DIR)/stepping_b.mk
	rm -f $@.part
	cp $(STEPB_BUILD)/eco_touched.txt $(STEPB_BUILD)/eco_routed.txt.part
	cd $(ULMOD_ROOT) && for round in $$(seq $(STEPB_ROUTE_ROUNDS)); do \
	  FLOW_BUILD=$(STEPB_BUILD) STAGE_NAME=eco_b_route STAGE_INPUT=$< \
	  ECO_LEFS="$(STREAM_LEFS)" ECO_TOUCHED=$(STEPB_BUILD)/eco_routed.txt.part STAGE_OUTPUT=$@.part \
	  ROUTE_END_ITERATION=$(STEPB_ROUTE_END_ITERATION) $(STEPB_RUN) $(STEPB_DIR)/eco_b_route.tcl > $(STEPB_BUILD)/logs/eco_b_route.log 2>&1 \
	  || { tail -n 30 $(STEPB_BUILD)/logs/eco_b_route.log; exit 1; }; \
	  cp $(STEPB_BUILD)/logs/eco_b_route.log $(STEPB_BUILD)/logs/eco_b_route_$$round.log; \
	  if [ -f $@.part ]; then break; fi; \
	done; \
	[ -f $@.part ] || { echo "eco_b_route: violations left after $(STEPB_ROUTE_ROUNDS) rounds"; exit 1; }
	mv -f $(STEPB_BUILD)/eco_routed.txt.part $(STEPB_BUILD)/eco_routed.txt
	mv -f $@.part $@

# Stepping A wiring for the rest, the new wiring for the touched nets
$(STEPB_BUILD)/eco_spliced.def: $(STEPB_BUILD)/eco_patched.def $(STEPB_BUILD)/eco_routed.def $(STEPB_DIR)/eco_b_splice.py \
                                | $(STEPB_START_DEF)
	$(PYTHON) $(STEPB_DIR)/eco_b_splice.py $(STEPB_START_DEF) $(STEPB_BUILD)/eco_patched.def \
	  $(STEPB_BUILD)/eco_routed.def $(STEPB_BUILD)/eco_routed.txt $@.part > $(STEPB_BUILD)/logs/eco_b_splice.log \
	  || { cat $(STEPB_BUILD)/logs/eco_b_splice.log; exit 1; }
	mv -f $@.part $@

# Database, checks, netlists and parasitics of stepping B
$(STEPB_BUILD)/ulmod.odb: $(STEPB_BUILD)/eco_spliced.def $(STEPB_DIR)/eco_b_finish.tcl $(STEPB_DIR)/eco_markers.tcl \
                          $(STEPB_BUILD)/eco_routed.def
	cd $(ULMOD_ROOT) && FLOW_BUILD=$(STEPB_BUILD) STAGE_NAME=eco_b_finish STAGE_INPUT=$< \
	  ECO_LEFS="$(STREAM_LEFS)" ECO_ROUTED=$(STEPB_BUILD)/eco_routed.txt STAGE_OUTPUT=$@.part $(STEPB_RUN) $(STEPB_DIR)/eco_b_finish.tcl \
	  > $(STEPB_BUILD)/logs/eco_b_finish.log 2>&1 \
	  || { tail -n 30 $(STEPB_BUILD)/logs/eco_b_finish.log; exit 1; }
	mv -f $@.part $@

$(addprefix $(STEPB_BUILD)/,ulmod.def ulmod.v ulmod_pwr.v ulmod_slow.spef ulmod_fast.spef): $(STEPB_BUILD)/ulmod.odb

$(STEPB_BUILD)/ulmod.gds: $(STEPB_BUILD)/ulmod.def $(FLOW_DIR)/finish_stream.py
	cd $(STEPB_BUILD) && klayout -zz -r $(FLOW_DIR)/finish_stream.py \
	  -rd design=$(DESIGN_NAME) -rd def_file=$(STEPB_BUILD)/ulmod.def \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDS)" \
	  -rd allow_empty='$(STREAM_ALLOW_EMPTY)' -rd out_file=$@.part \
	  > $(STEPB_BUILD)/logs/stream.log 2>&1 \
	  || { tail -n 30 $(STEPB_BUILD)/logs/stream.log; exit 1; }
	mv -f $@.part $@

stepping-b: $(STEPB_BUILD)/ulmod.odb $(STEPB_BUILD)/ulmod.gds

# Both steppings share every layer below Metal1
stepping-b-xor: $(STEPB_BUILD)/ulmod.gds | $(STEPB_START_GDS)
	$(PYTHON) $(ULMOD_ROOT)/scripts/gds_xor.py $(STEPB_START_GDS) $< > $(STEPB_BUILD)/logs/gds_xor.log 2>&1; \
	  status=$$?; cat $(STEPB_BUILD)/logs/gds_xor.log; exit $$status

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The same settings and scripts as stepping A, with the sources of the
# patched copy. The constraints are not part of the change.
STEPB_UNITS   = $(sort $(foreach unit,common sched precoder mapper ifft txout,$(wildcard $(STEPB_SOURCES)/rtl/$(unit)/*.sv)))
STEPB_VERILOG = $(abspath $(STEPB_SOURCES)/rtl/ulmod_pkg.sv $(STEPB_UNITS) $(STEPB_SOURCES)/rtl/ulmod.sv)
STEPB_WORK    = $(STEPB_SYNTH)/orfs
STEPB_NETLIST = $(STEPB_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v

$(STEPB_NETLIST): $(STEPB_SOURCES)/design.json $(FLOW_DIR)/config.mk $(FLOW_DIR)/flow.mk $(FLOW_DIR)/synth.tcl
	$(call synthesize,$(STEPB_VERILOG),$(STEPB_WORK))

stepping-b-synth: $(STEPB_NETLIST)
