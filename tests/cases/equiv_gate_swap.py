#!/usr/bin/env python3
# ============================================================================
# equiv_gate_swap.py : netlist with one AND2 gate made an OR2
# ============================================================================
# Usage: equiv_gate_swap.py NETLIST OUTPUT. The equivalence check must fail
# on the output.

import re
import sys

source, output = sys.argv[1], sys.argv[2]
text = open(source).read()

pattern = re.compile(r"^(\s*)AND2x2_ASAP7_75t_(R|L|SL)(\s+)(\S+)", re.MULTILINE)
match = pattern.search(text)
if not match:
    sys.exit(f"equiv_gate_swap: no AND2x2 cell in {source}")

indent, flavour, space, instance = match.groups()
changed = f"{indent}OR2x2_ASAP7_75t_{flavour}{space}{instance}"
text = text[:match.start()] + changed + text[match.end():]
open(output, "w").write(text)
print(f"equiv_gate_swap: {instance} changed from AND2x2_ASAP7_75t_{flavour} to OR2x2_ASAP7_75t_{flavour}")
