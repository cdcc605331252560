#!/bin/sh
# ============================================================================
# prove_mutant.sh : formal proof that a mutant changes no compared output
# ============================================================================
#
# usage: scripts/prove_mutant.sh NAME OUT [PATCH [DEPTH]]
#
# NAME names the harness tests/formal/NAME.sv with its job
# tests/formal/NAME.sby, and the mutant tests/mutants/NAME.patch unless
# PATCH names another, or none for a harness of the RTL alone. The RTL is copied into OUT/rtl, and the patched RTL
# into OUT/mutant with "_mutant" added to every module name, so the two
# hierarchies stand side by side. SymbiYosys runs the job in OUT, and the
# script exits 0 only on a proof. With DEPTH the job is run as a bounded
# check of that many steps from the start instead, which proves nothing
# beyond them.

set -eu

if [ $# -lt 2 ]; then
  echo "usage: $0 NAME OUT [PATCH [DEPTH]]" >&2
  exit 2
fi

name=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=${3:-tests/mutants/$name.patch}
depth=${4:-}

for file in "tests/formal/$name.sv" "tests/formal/$name.sby"; do
  if [ ! -f "$root/$file" ]; then
    echo "missing $file" >&2
    exit 2
  fi
done

# ---------------------------------------------------------------- sources
rm -rf "$out"
mkdir -p "$out/mutant" "$out/patched"
out=$(cd "$out" && pwd)
cp -r "$root/rtl" "$out/rtl"
cp -r "$root/rtl" "$out/patched/rtl"
if [ "$patch_file" != none ]; then
  if [ ! -f "$root/$patch_file" ]; then
    echo "missing $patch_file" >&2
    exit 2
  fi
  patch -p1 -s -d "$out/patched" < "$root/$patch_file"
  echo "applied $patch_file"
fi

modules=$(sed -n -E 's/^module[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\1/p' "$out"/rtl/*.sv)
rename=""
for module in $modules; do
  rename="$rename -e s/\\b$module\\b/${module}_mutant/g"
done
for file in "$out"/patched/rtl/*.sv; do
  sed $rename "$file" > "$out/mutant/$(basename "$file")"
done

cp "$root/tests/formal/$name.sv" "$root/tests/formal/$name.sby" "$root/tests/formal/icg_model.sv" "$root/tests/formal/tile_miter.sv" "$out/"

# ---------------------------------------------------------------- proof
job=$name
if [ -n "$depth" ]; then
  job=${name}_bounded
  sed -e "s/^mode prove/mode bmc\ndepth $depth/" -e 's/^abc pdr/smtbmc yices/' \
    "$out/$name.sby" > "$out/$job.sby"
fi

status=0
(cd "$out" && sby --abc "$root/scripts/abc_with_scorr.sh" -f "$job.sby") > "$out/sby.log" 2>&1 || status=$?
grep -E 'summary: engine|DONE|failed assertion|ERROR' "$out/sby.log" | tail -n 6

if [ $status -eq 0 ] && grep -q 'DONE (PASS' "$out/sby.log"; then
  if [ -n "$depth" ]; then
    echo "$name: every assertion holds for $depth steps (bounded, not a proof)"
  else
    echo "$name: proved, every assertion holds"
  fi
  exit 0
fi
if grep -q 'returned FAIL' "$out/sby.log"; then
  echo "$name: not proved, an assertion fails (see $out/sby.log)"
else
  echo "$name: not proved, no answer (exit $status, see $out/sby.log)"
fi
exit 1
