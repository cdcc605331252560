#!/bin/bash
# ============================================================================
# run.sh : run an equivalence job and judge its exit code
# ============================================================================
# Usage: run.sh FOLDER equivalent|different

folder=$1
expected=$2

# The checker refuses a path through a symbolic link, so it runs in the real folder.
cd -P "$folder" || { echo "equivalence: FAIL, no folder $folder"; exit 1; }

start=$(date +%s)
${EQUIV_TOOL:-eqcheck} --config job.yaml > eqcheck.out 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

case $status in
  0) outcome="equivalent" ;;
  1) outcome="not equivalent" ;;
  2) outcome="no answer (budget spent or search ended)" ;;
  3) outcome="the netlist was refused" ;;
  4) outcome="the job, a library or the reference was refused" ;;
  5) outcome="the checker could not run" ;;
  *) outcome="unexpected exit $status" ;;
esac

echo "equivalence: exit $status, $outcome, after $seconds s in $(pwd)"
grep -m 1 'Verdict:' eqcheck.out | sed 's/^.*\(Verdict:\)/  \1/'

if [ "$expected" = equivalent ] && [ $status -eq 0 ]; then
  echo "equivalence: PASS"
  exit 0
fi
if [ "$expected" = different ] && [ $status -eq 1 ]; then
  grep -m 3 'Found difference for\|diagnosis: points' eqcheck.out | sed 's/^\(\[[^]]*\] \)*/  /'
  echo "equivalence: not equivalent, as expected"
  exit 0
fi

grep -m 6 'Found difference\|diagnosis\|rror' eqcheck.out | sed 's/^\(\[[^]]*\] \)*/  /'
echo "equivalence: FAIL, expected $expected, got $outcome"
exit 1
