#!/usr/bin/env bash
# =============================================================================
# synth.sh
# Trial synthesis of ulmod_txout for a cell count
# =============================================================================

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/unit_txout/synth"
liberty="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
mkdir -p "$out"
cd "$root"

sources="rtl/ulmod_pkg.sv rtl/common/ulmod_sync.sv rtl/common/ulmod_reset_stage.sv
  rtl/txout/ulmod_tx_multiplier.sv rtl/txout/ulmod_tx_phasor.sv rtl/txout/ulmod_tx_rotator.sv
  rtl/txout/ulmod_tx_sequencer.sv rtl/txout/ulmod_fifo.sv rtl/txout/ulmod_txout.sv"

yosys -q -l "$out/yosys.log" -p "
  read_slang $(echo $sources) --top ulmod_txout
  synth -top ulmod_txout -flatten
  dfflibmap -liberty $liberty
  abc -liberty $liberty -D 9300
  opt_clean -purge
  stat -liberty $liberty
  write_verilog -noattr $out/ulmod_txout.v
"

grep -E "cells$|dfrbpq|Chip area" "$out/yosys.log" | tail -3
