#!/bin/sh
# ============================================================================
# abc_with_scorr.sh : ABC with signal correspondence ahead of PDR
# ============================================================================
#
# SymbiYosys calls this in place of yosys-abc. In a miter of two nearly equal
# designs, signal correspondence first merges the registers that are proved
# equal by induction, so PDR sees only the part that the mutant touches. The
# induction spans 4 frames, because a difference that a reset clears takes a
# cycle or two to die out.

if [ "$1" = "-c" ]; then
  script=$(printf '%s' "$2" | sed 's/strash; pdr/strash; scorr -F 4 -v; pdr/')
  shift 2
  exec yosys-abc -c "$script" "$@"
fi
exec yosys-abc "$@"
