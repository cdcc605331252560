#!/bin/bash
# ============================================================================
# ci.sh : CI steps of Gavotte-MUD, each timed and judged
# ============================================================================

cd "$(dirname "$0")/.."

threads=${CI_THREADS:-4}
logs=build/checks/ci
mkdir -p "$logs"

names=()
results=()
times=()

# A step passes on exit 0 alone. Its output goes to the console and its log.
step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo
  echo "==== $name: $*"
  "$@" 2>&1 | tee "$logs/$name.log"
  local status=${PIPESTATUS[0]}
  record "$name" "$status" $(( $(date +%s) - start ))
}

# A sign-off step must also end on SIGNOFF PARTIAL or SIGNOFF PASS.
signoff_step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo
  echo "==== $name: signoff $*"
  if ! command -v signoff > /dev/null; then
    echo "the signoff command is not installed" | tee "$logs/$name.log"
    record "$name" 127 0
    return
  fi
  signoff "$@" 2>&1 | tee "$logs/$name.log"
  local status=${PIPESTATUS[0]}
  local verdict=$(grep -v '^[[:space:]]*$' "$logs/$name.log" | tail -1)
  if [ "$status" -eq 0 ] && [[ $verdict =~ ^SIGNOFF\ (PARTIAL|PASS) ]]; then
    record "$name" 0 $(( $(date +%s) - start ))
  else
    echo "$name: exit $status, last line '$verdict'"
    record "$name" 1 $(( $(date +%s) - start ))
  fi
}

record() {
  names+=("$1")
  times+=("$3")
  if [ "$2" -eq 0 ]; then results+=(passed); else results+=("failed (exit $2)"); fi
}

# ---------------------------------------------------------------- steps
signoff_step design-top run signoff/gavotte.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-gavotte -j 4
signoff_step design-tile run signoff/gavotte_tile.toml --only lock,design,bench --out build/signoff/ci-gavotte_tile -j 4
step flow make ci-flow THREADS="$threads"
signoff_step early-tile run signoff/gavotte_tile.toml --early build/gavotte_tile/placed.def --out build/signoff/ci-tile-early
step top-synth make top-synth THREADS="$threads"
signoff_step early-top run signoff/gavotte.toml --early build/gavotte/synth.v --out build/signoff/ci-top-early
step equivalence make ci-equiv THREADS="$threads"
step floorplan-checks make check-floorplan THREADS="$threads"
step floorplan-cases make test-checks THREADS="$threads"
step check-cases make check-cases THREADS="$threads"
step xcheck make xcheck
step scan-shift-tile make scan-shift SCAN_LEVEL=gavotte_tile THREADS="$threads"
step scan-shift-top make scan-shift SCAN_LEVEL=gavotte THREADS="$threads"

# ---------------------------------------------------------------- summary
passed=0
failed=0
echo
printf '%-18s %-18s %8s\n' step result seconds
for index in "${!names[@]}"; do
  printf '%-18s %-18s %8s\n' "${names[$index]}" "${results[$index]}" "${times[$index]}"
  if [ "${results[$index]}" = passed ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
