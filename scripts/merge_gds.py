# ============================================================================
# merge_gds.py : merge hardened blocks' GDS into a streamed top
# ============================================================================
# klayout -zz -rd top_gds=T.gds -rd block_gds="A.gds B.gds" -rd top_cell=NAME -rd output=O.gds -r merge_gds.py

import sys

import pya

layout = pya.Layout()
layout.read(top_gds)
placeholders = {cell.name for cell in layout.each_cell() if cell.is_empty()}

# Cells of the same name merge on reading, so each empty block cell of the
# top takes the layout of its block. The standard cells are the same in both.
for path in block_gds.split():
    layout.read(path)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_cell]:
    sys.exit(f"merge_gds: top cells {tops}, expected only {top_cell}")

still_empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"merge_gds: {len(placeholders)} empty cells before, {still_empty} after")
for name in still_empty:
    if name in placeholders and not name.startswith("fakeram"):
        sys.exit(f"merge_gds: {name} has no layout after the merge")

layout.write(output)
print(f"merge_gds: wrote {output} with {layout.cells()} cells")
