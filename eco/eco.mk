# =============================================================================
# eco.mk
# Stepping B sources: patched copy of the RTL and bench
# =============================================================================

STEPPING_B_DIR       := $(BUILD)/stepping_b
STEPPING_B_SRC       := $(STEPPING_B_DIR)/src
STEPPING_B_PATCHES   := eco/stepping_b_rtl.patch eco/stepping_b_bench.patch
STEPPING_B_RTL_FILES  = $(patsubst rtl/%,$(STEPPING_B_SRC)/rtl/%,$(RTL_FILES))

.PHONY: stepping-b-src stepping-b-probe

stepping-b-src: $(STEPPING_B_SRC)/design.json

# The copy is made afresh in a new folder and moved into place only once
# every patch has applied exactly, so a failed patch leaves no source tree.
# The file lists of design.json are then pointed at the copy.
$(STEPPING_B_SRC)/design.json: $(STEPPING_B_PATCHES) design.json $(shell find rtl tb -type f)
	rm -rf $(STEPPING_B_SRC).new
	mkdir -p $(STEPPING_B_SRC).new
	cp -r rtl tb design.json $(STEPPING_B_SRC).new/
	for patch_file in $(STEPPING_B_PATCHES); do \
	  patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch -d $(STEPPING_B_SRC).new < $$patch_file || exit 1; \
	done
	sed -i 's#"\(rtl\|tb\)/#"$(STEPPING_B_SRC)/\1/#' $(STEPPING_B_SRC).new/design.json
	rm -rf $(STEPPING_B_SRC)
	mv $(STEPPING_B_SRC).new $(STEPPING_B_SRC)

# -----------------------------------------------------------------------------
# Gate and exponent probe
# -----------------------------------------------------------------------------

# The direct case of stepping B with the probe bound into the bench. The
# probe reaches inside the design, so it runs here and not in sign-off.
# STEPPING_B_PROBE_RTL='$(RTL_FILES)' runs it on stepping A, where it fails.
STEPPING_B_PROBE      := $(STEPPING_B_DIR)/probe
STEPPING_B_PROBE_RTL  ?= $(STEPPING_B_RTL_FILES)
STEPPING_B_PROBE_TEST ?= stepping_b_direct

stepping-b-probe: stepping-b-src
	rm -rf $(STEPPING_B_PROBE)
	mkdir -p $(STEPPING_B_PROBE)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-MODDUP -DFUNCTIONAL --top-module ulmod_tb -Mdir $(STEPPING_B_PROBE)/obj \
	  $(SRAM_MODELS) $(CELL_MODELS) $(STEPPING_B_PROBE_RTL) \
	  $(STEPPING_B_SRC)/tb/ulmod_tb.sv $(STEPPING_B_SRC)/tb/ulmod_tb_stepping_b.sv \
	  > $(STEPPING_B_PROBE)/build.log 2>&1 \
	  || { tail -n 20 $(STEPPING_B_PROBE)/build.log; echo "stepping-b-probe: FAIL, no build"; exit 1; }
	timeout 600 $(STEPPING_B_PROBE)/obj/Vulmod_tb +test=$(STEPPING_B_PROBE_TEST) +period_ns=9.3 \
	  > $(STEPPING_B_PROBE)/run.log 2>&1; \
	grep -E "^stepping B probe|^ERROR|%Error|^BENCH" $(STEPPING_B_PROBE)/run.log | head -n 30; \
	if [ "$$(grep -E "^BENCH (PASS|FAIL)" $(STEPPING_B_PROBE)/run.log | tail -n 1)" = "BENCH PASS" ] \
	   && ! grep -q "^BENCH FAIL" $(STEPPING_B_PROBE)/run.log \
	   && grep -q "^stepping B probe: PASS" $(STEPPING_B_PROBE)/run.log \
	   && ! grep -q "%Error" $(STEPPING_B_PROBE)/run.log; then \
	  echo "stepping-b-probe: PASS"; \
	else \
	  echo "stepping-b-probe: FAIL, see $(STEPPING_B_PROBE)/run.log"; exit 1; \
	fi
