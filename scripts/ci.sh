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

# A sign-off step must also end on SIGNOFF PARTIAL or SIGNOFF PASS. Its
# result goes to a status file, so that two can run side by side.
signoff_run() {
  local name=$1
  shift
  local start=$(date +%s)
  local status=1
  rm -f "$logs/$name.status"
  echo
  echo "==== $name: signoff $*"
  if ! command -v signoff > /dev/null; then
    echo "the signoff command is not installed" | tee "$logs/$name.log"
    status=127
  else
    signoff "$@" > "$logs/$name.log" 2>&1
    local exit_status=$?
    local verdict=$(grep -v '^[[:space:]]*$' "$logs/$name.log" | tail -1)
    if [ "$exit_status" -eq 0 ] && [[ $verdict =~ ^SIGNOFF\ (PARTIAL|PASS) ]]; then
      status=0
    else
      echo "$name: exit $exit_status, last line '$verdict'"
    fi
  fi
  echo "$status $(( $(date +%s) - start ))" > "$logs/$name.status"
}

collect() {
  local name=$1 status seconds
  cat "$logs/$name.log"
  if ! read -r status seconds < "$logs/$name.status"; then status=1; seconds=0; fi
  record "$name" "$status" "$seconds"
}

signoff_step() {
  signoff_run "$@"
  collect "$1"
}

record() {
  names+=("$1")
  times+=("$3")
  if [ "$2" -eq 0 ]; then results+=(passed); else results+=("failed (exit $2)"); fi
}

# ---------------------------------------------------------------- steps
# Bench, coverage and mutants of both draws, side by side
signoff_run design-top run signoff/gavotte.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-gavotte -j 7 &
signoff_run design-tile run signoff/gavotte_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-gavotte_tile -j 7 &
wait
collect design-top
collect design-tile
step flow make ci-flow THREADS="$threads"
signoff_step early-tile run signoff/gavotte_tile.toml --early build/gavotte_tile/placed.def --out build/signoff/ci-tile-early
step top-synth make top-synth THREADS="$threads"
signoff_step early-top run signoff/gavotte.toml --early build/gavotte/synth.v --out build/signoff/ci-top-early
step equivalence make ci-equiv THREADS="$threads"
step floorplan-checks make check-floorplan THREADS="$threads"
step floorplan-cases make test-checks THREADS="$threads"
step check-cases make check-cases THREADS="$threads"
step vt-cases make test-check-vt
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
