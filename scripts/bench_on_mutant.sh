#!/bin/sh
# ============================================================================
# bench_on_mutant.sh : testbench on a copy of the RTL with one mutant
# ============================================================================
#
# usage: scripts/bench_on_mutant.sh CONFIG PATCH|none OUT pass|fail [THREADS]
#
# The sources are copied into OUT/project, the patch is applied there and the
# sign-off command's bench check runs from that copy, so the bench is built
# and run exactly as in sign-off. The script exits 1 when the outcome is not
# the one expected.

set -eu

if [ $# -lt 4 ]; then
  echo "usage: $0 CONFIG PATCH|none OUT pass|fail [THREADS]" >&2
  exit 2
fi

config=$1
patch_file=$2
out=$3
expect=$4
threads=${5:-4}
root=$(cd "$(dirname "$0")/.." && pwd)

case $expect in
  pass|fail) ;;
  *) echo "expected outcome must be pass or fail, not $expect" >&2; exit 2 ;;
esac

# ---------------------------------------------------------------- copy
rm -rf "$out"
mkdir -p "$out/project/tests"
out=$(cd "$out" && pwd)
cd "$root"
cp -r rtl tb model designs signoff design.json "$out/project/"
cp -r tests/cases "$out/project/tests/"

if [ "$patch_file" != none ]; then
  patch -p1 -s -d "$out/project" < "$root/$patch_file"
  echo "applied $patch_file"
fi

# ---------------------------------------------------------------- bench
status=0
(cd "$out/project" && signoff run "$config" --only bench -j "$threads" --out "$out/signoff") \
  > "$out/signoff.log" 2>&1 || status=$?

verdict=$(tail -n 1 "$out/signoff.log")
echo "$verdict"
grep -h -m 3 'BENCH ERROR\|BENCH FAIL' "$out"/signoff/bench/*.log 2>/dev/null | head -n 6 || true

case $verdict in
  "SIGNOFF PARTIAL"*) outcome=pass ;;
  "SIGNOFF FAIL"*) outcome=fail ;;
  *) echo "no verdict from the bench check (exit $status)"; exit 1 ;;
esac

echo "bench outcome on $config with $patch_file: $outcome"
if [ "$outcome" != "$expect" ]; then
  echo "expected the bench to $expect"
  exit 1
fi
