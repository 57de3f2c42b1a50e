# Top GDS merge
#
# Run in KLayout: klayout -zz -r gds.py -rd def=DEF -rd out=GDS -rd lyt=LYT -rd lefs="LEF ..." -rd gds="GDS ..."
# -rd allow_empty=REGEX

import os
import re
import sys

import pya


def paths(name):
    return [os.path.abspath(path) for path in globals()[name].split()]


# Read the routed layout with the kit's layer map
# The LEF files are given with absolute paths, because the technology file names them relative to the DEF, and
# vias go missing with only a warning when it is read from another folder.
technology = pya.Technology()
technology.load(os.path.abspath(lyt))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = paths("lefs")
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
options.lefdef_config = config
layout = pya.Layout()
layout.read(os.path.abspath(globals()["def"]), options)
top = layout.top_cell()
print(f"gds: read {globals()['def']} as {top.name}, {layout.cells()} cells")

# Copy a cell's layout from another file in place of its abstract
# Subcells that already have a layout keep it, and others are copied with their content. The replica's file holds
# its own copies of the kit's cells and vias, which would otherwise be added a second time. The vias that the DEF
# made count as laid out already.
copied = {cell.cell_index() for cell in layout.each_cell() if cell.name.upper().startswith("VIA")}


def copy_cell(source_layout, source, target, layers):
    target.clear()
    target.copy_shapes(source, layers)
    for instance in source.each_inst():
        child = source_layout.cell(instance.cell_index)
        mapped = layout.cell(child.name) if layout.has_cell(child.name) else layout.create_cell(child.name)
        if mapped.cell_index() not in copied:
            copy_cell(source_layout, child, mapped, layers)
        array = instance.cell_inst.dup()
        array.cell_index = mapped.cell_index()
        target.insert(array)
    copied.add(target.cell_index())


# Merge the cells' and blocks' layouts
# Each file's cells replace the abstracts of the same name, in the order given.
used = {layout.cell(index).name for index in top.called_cells()}
for path in paths("gds"):
    source_layout = pya.Layout()
    source_layout.read(path)
    if abs(source_layout.dbu - layout.dbu) > 1e-9:
        source_layout.transform(pya.ICplxTrans(source_layout.dbu / layout.dbu))
        source_layout.dbu = layout.dbu
    layers = pya.LayerMapping()
    layers.create_full(layout, source_layout)
    merged = 0
    for source in source_layout.each_cell():
        if source.name not in used or not layout.has_cell(source.name):
            continue
        target = layout.cell(source.name)
        if target.cell_index() in copied:
            continue
        copy_cell(source_layout, source, target, layers)
        merged += 1
    print(f"gds: {merged} cells from {path}")

# Check that every used cell has a layout
allow_empty = re.compile(globals().get("allow_empty", "^$"))
empty = []
for index in top.called_cells():
    name = layout.cell(index).name
    if index not in copied and not allow_empty.match(name):
        empty.append(name)
if empty:
    print(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
    sys.exit(1)

layout.write(os.path.abspath(out))
print(f"gds: wrote {out} with {len(top.called_cells())} cells below {top.name}")
