# ============================================================================
# merge_gds.py : merge hardened blocks' GDS into a streamed top
# ============================================================================
# klayout -zz -rd top_gds=T.gds -rd block_gds="A.gds B.gds" -rd top_cell=NAME -rd output=O.gds -r merge_gds.py

import os
import re
import sys

import pya

layout = pya.Layout()
layout.read(top_gds)
placeholders = {cell.name for cell in layout.each_cell() if cell.is_empty()}

# Cells of the same name merge on reading. Each block cell of the top is
# cleared first, since the top's stream may draw the block's abstract in it,
# and then takes the layout of its block. The via cells that both streams
# generate share names but not always shapes, so the block's own are renamed
# after the block before the merge. Kit cells are the same in both.
kit_cell = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
for path in block_gds.split():
    block = pya.Layout()
    block.read(path)
    block_tops = {cell.name for cell in block.top_cells()}
    for cell in list(block.each_cell()):
        if cell.name not in block_tops and not kit_cell.search(cell.name) and layout.has_cell(cell.name):
            block.rename_cell(cell.cell_index(), f"{sorted(block_tops)[0]}_{cell.name}")
    for name in block_tops:
        if layout.has_cell(name):
            layout.cell(name).clear()
            placeholders.add(name)
    renamed = f"{output}.{os.path.basename(path)}"
    block.write(renamed)
    layout.read(renamed)
    os.remove(renamed)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_cell]:
    sys.exit(f"merge_gds: top cells {tops}, expected only {top_cell}")

still_empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"merge_gds: {len(placeholders)} empty cells before, {still_empty} after")
for name in still_empty:
    if name in placeholders and not name.startswith("fakeram"):
        sys.exit(f"merge_gds: {name} has no layout after the merge")

# The stream carries no time stamps, so that a rebuild gives the same bytes.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"merge_gds: wrote {output} with {layout.cells()} cells")
