#!/bin/sh
# =============================================================================
# run.sh
# Builds and runs the scheduler unit bench
# =============================================================================

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)

# SCHED_RTL and SCHED_BUILD may name another RTL tree and build directory
rtl=${SCHED_RTL:-$root/rtl}
out=${SCHED_BUILD:-$root/build/sched}
mkdir -p "$out"
cd "$root"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module ulmod_sched_tb -Mdir "$out/obj" \
  "$rtl/ulmod_pkg.sv" "$rtl/common/ulmod_reset_sync.sv" "$rtl/common/ulmod_reset_stage.sv" "$rtl"/sched/*.sv \
  tests/unit/sched/ulmod_sched_tb.sv > "$out/build.log" 2>&1 || {
  echo "build failed, see $out/build.log"
  grep "%Error" "$out/build.log" | head -20
  exit 1
}

status=0
for test in basic shift strobe_errors pending release reset_recovery data_errors deadline dft_deadline dft_unstarted twiddle_overrun; do
  line=$(timeout 60 "$out/obj/Vulmod_sched_tb" +test=$test 2>&1 | tee "$out/$test.log" | grep -E "passed, .* failed" || true)
  echo "$test: ${line:-no result}"
  case "$line" in
    *" 0 failed") ;;
    *) status=1 ;;
  esac
  if grep -q "%Error" "$out/$test.log"; then
    echo "$test: assertion failed"
    status=1
  fi
done
exit $status
