#!/bin/bash
# ============================================================================
# run_floorplan_cases.sh : each floorplan check must fail on its bad case
# ============================================================================
# Usage: run_floorplan_cases.sh BUILD_ROOT. Needs the floorplan of both levels,
# and the placed database for a case whose header names that stage.

root=${1:-build}
here=$(dirname "$0")
passed=0
failed=0
for case in "$here"/tile_*.tcl "$here"/top_*.tcl; do
  name=$(basename "$case" .tcl)
  check=${name#*_}
  case $name in
    tile_*) level=gavotte_tile ;;
    *)      level=gavotte ;;
  esac
  stage=$(sed -n 's/^# stage: //p' "$case")
  output=$(CHECK_STAGE=${stage:-floorplan} CHECK_CASE="$case" BUILD="$root/$level" LEVEL=$level THREADS=4 \
           "${PNR_TOOL:?run it through make test-checks}" -exit scripts/check_floorplan.tcl 2>&1)
  status=$?
  if [ $status -eq 1 ] && grep -q "^FAIL *$check " <<< "$output"; then
    echo "case $name: check $check failed as it must"
    passed=$((passed + 1))
  else
    echo "case $name: check $check did not fail (exit $status)"
    grep "^FAIL\|^PASS *$check\|rror" <<< "$output" | head -5
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
