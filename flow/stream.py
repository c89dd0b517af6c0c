# GDS of a level from its final DEF. Every cell keeps its own layout, taken
# by name from the GDS files, and stays an instance. Run by KLayout:
#   klayout -zz -r flow/stream.py -rd def_file=D -rd lyt=T -rd lefs="..." -rd gds="..." -rd out=O

import sys
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()


# Copy a cell's shapes and instances; children are matched by name, and a
# child that the layout lacks or holds only as a placeholder is filled first.
def fill(target, source):
    source_layout = source.layout()
    for index in source_layout.layer_indexes():
        if not source.shapes(index).is_empty():
            target.shapes(layout.layer(source_layout.get_info(index))).insert(source.shapes(index))
    for instance in source.each_inst():
        child = instance.cell
        placed = layout.cell(child.name)
        if placed is None:
            placed = layout.create_cell(child.name)
            fill(placed, child)
        elif placed.is_ghost_cell():
            placed.ghost_cell = False
            fill(placed, child)
        array = instance.cell_inst.dup()
        array.cell_index = placed.cell_index()
        target.insert(array)


for path in gds.split():
    source = pya.Layout()
    source.read(path)
    for cell in list(layout.each_cell()):
        if cell.is_ghost_cell() and source.has_cell(cell.name):
            cell.ghost_cell = False
            fill(cell, source.cell(cell.name))

empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if empty:
    print("stream: no layout for cells " + " ".join(sorted(empty)))
    sys.exit(1)

# No timestamps, so that the same database always gives the same file
save = pya.SaveLayoutOptions()
save.set_format_from_filename(out)
save.gds2_write_timestamps = False
layout.write(out, save)
print("stream: wrote %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
