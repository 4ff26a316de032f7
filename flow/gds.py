# Streams a routed DEF to GDS with KLayout. Cells stay instances and take
# their layouts from the given GDS files. Variables come from -rd: def_file, out,
# tech, lefs, cells, allow_empty and pins_to_drawing.

import re
import sys

import pya

# READ THE DEF
# LEF paths in the platform's technology file count from the DEF's folder,
# so the LEF files are given here by their full paths. Macro geometry is
# never taken from LEF, only from the cell layouts.

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = cells.split()
lefdef.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# PIN SHAPES
# A partition's pins are drawn on the pin purpose alone. A copy on the
# drawing purpose keeps the metal whole where the top's wires end on them.

if pins_to_drawing == "1":
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawing = layout.layer(info.layer, 0)
        shapes = top.shapes(index)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1
    print(f"gds: {copied} pin shapes copied to the drawing purpose")

# EMPTY CELLS
# Every cell must have a layout but those that allow_empty names.

allowed = re.compile(allow_empty)
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        if allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout, as allowed")
        else:
            empty.append(cell.name)
if empty:
    print(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)

# WRITE

save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(out, save)
print(f"gds: wrote {out} with {layout.cells()} cells, top {top.name}")
