#!/bin/bash
# ============================================================================
# probe_column_step.sh : compare the tile-port column step with COLUMN_STEP
# ============================================================================
#
# Usage: scripts/probe_column_step.sh [--offset N]
# N is added to the measured step before the comparison (0 by default).

set -euo pipefail

offset=0
if [ "${1:-}" = "--offset" ]; then
  offset="${2:?--offset needs a value}"
fi

root="$(cd "$(dirname "$0")/.." && pwd)"
out="$root/build/bench/probe"
mkdir -p "$out"
cd "$root"

# Build
rtl="rtl/gavotte_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/gavotte_pkg.sv$' | tr '\n' ' ')"
icg="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
       --top-module probe_column_step -Mdir "$out/obj" -o Vprobe \
       $rtl tb/fakeram_256x128.sv "$icg" scripts/probe_column_step.sv \
       > "$out/build.log" 2>&1; then
  echo "probe_column_step: build failed, see $out/build.log" >&2
  exit 2
fi

# Run
if ! "$out/obj/Vprobe" "+offset=$offset" > "$out/run.log" 2>&1; then
  echo "probe_column_step: simulation failed, see $out/run.log" >&2
  exit 2
fi
grep '^PROBE' "$out/run.log"
if [ "$(grep '^PROBE' "$out/run.log" | tail -n 1)" != "PROBE PASS" ]; then
  exit 1
fi
