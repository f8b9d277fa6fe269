import sys

import klayout.db as db

# $PYTHON_EXE readback_gds.py TOP GDS [MACRO ...]
# MACRO names a cell that must stand in the layout as placed references with no
# shapes of their own (the kit's SRAMs have no layout).
top_name, path = sys.argv[1:3]
references = sys.argv[3:]

layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    sys.exit(f"{path}: top cells {tops}, not {top_name} alone")
top = layout.cell(top_name)

# PLACEMENTS THROUGH THE HIERARCHY
placements = {top.cell_index(): 1}
for index in layout.each_cell_top_down():
    count = placements.get(index, 0)
    if not count:
        continue
    for instance in layout.cell(index).each_inst():
        copies = instance.na * instance.nb if instance.is_regular_array() else 1
        child = instance.cell_index
        placements[child] = placements.get(child, 0) + count * copies

labels = 0
for layer in layout.layer_indexes():
    for shape in top.shapes(layer).each(db.Shapes.STexts):
        labels += 1

box = top.dbbox()
print(f"GDS {path}: top {top_name}, {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells, {len(list(top.each_inst()))} placements in the top cell, {labels} labels")

empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
for name in references:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"{path}: no cell {name}")
    if not cell.bbox().empty():
        sys.exit(f"{path}: {name} has shapes, so it is not a reference alone")
    print(f"GDS {path}: {placements.get(cell.cell_index(), 0)} placements of {name}, "
          f"a reference with no layout of its own")
unexpected = [name for name in empty if name not in references]
if unexpected:
    sys.exit(f"{path}: cells without shapes that are not known references: {unexpected}")
