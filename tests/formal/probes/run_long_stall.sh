#!/bin/sh
# ============================================================================
# run_long_stall.sh : long stall probe on a copy of the RTL
# ============================================================================
#
# usage: tests/formal/probes/run_long_stall.sh OUT [PATCH]
#
# The RTL is copied into OUT/project and PATCH, if given, is applied there.
# The testbench copy gavotte_tb_long_stall.sv is built with Verilator as the
# sign-off bench check builds the bench, and its long_stall run prints each
# read of BUNDLE_COUNT and BUNDLE_CYCLES. The script exits 0 when the run
# ends with BENCH PASS.

set -eu

if [ $# -lt 1 ]; then
  echo "usage: $0 OUT [PATCH]" >&2
  exit 2
fi

out=$1
patch_file=${2:-none}
root=$(cd "$(dirname "$0")/../../.." && pwd)

# ---------------------------------------------------------------- copy
rm -rf "$out"
mkdir -p "$out/project"
out=$(cd "$out" && pwd)
cp -r "$root/rtl" "$root/model" "$out/project/"
cp "$root/tb/fakeram_256x128.sv" "$root/tests/formal/icg_model.sv" \
   "$root/tests/formal/probes/gavotte_tb_long_stall.sv" "$out/project/"
if [ "$patch_file" != none ]; then
  patch -p1 -s -d "$out/project" < "$root/$patch_file"
  echo "applied $patch_file"
fi

# ---------------------------------------------------------------- build
cd "$out/project"
rtl=$(sed -n 's/^ *"\(rtl\/[^"]*\.sv\)",\{0,1\}$/\1/p' "$root/design.json")
verilator --binary --timing --timescale 1ns/1ps -j 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --top-module gavotte_tb --Mdir "$out/obj" -o bench \
  icg_model.sv fakeram_256x128.sv $rtl model/gavotte_model_pkg.sv gavotte_tb_long_stall.sv \
  > "$out/build.log" 2>&1

# ---------------------------------------------------------------- run
status=0
"$out/obj/bench" +test=long_stall +period_ns=0.941176 > "$out/probe.log" 2>&1 || status=$?
grep -E '^PROBE|BENCH (ERROR|PASS|FAIL)' "$out/probe.log"
if [ $status -eq 0 ] && tail -n 5 "$out/probe.log" | grep -q '^BENCH PASS'; then
  exit 0
fi
exit 1
