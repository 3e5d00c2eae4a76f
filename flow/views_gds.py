import os
import sys

import pya


# KLayout ends with status 0 on sys.exit with a message
def fail(message):
    sys.stderr.write(f"views_gds: {message}\n")
    sys.exit(1)


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
# the layer map would be looked up beside the DEF
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), options.lefdef_config.map_file)

# routed design, with the library cells as LEF abstracts
layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {design}")

# library layouts replace the abstracts
# vias of the DEF stay as the reader drew them
via_prefix = options.lefdef_config.via_cellname_prefix
wanted = {layout.cell(index).name: index for index in top_cell.each_child_cell()
          if not layout.cell(index).name.startswith(via_prefix)}
found = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    for name, index in wanted.items():
        source = library.cell(name)
        if source is None or name in found:
            continue
        target = layout.cell(index)
        target.clear()
        target.copy_tree(source)
        found.add(name)
missing = sorted(set(wanted) - found)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# ports as drawn metal
# The DEF reader draws a port on the pin purpose alone. The kit's deck and extraction read the
# drawing purpose, so each port shape is copied there.
pin_purpose = 2
drawing_purpose = 0
for info in list(layout.layer_infos()):
    if info.datatype != pin_purpose or info.layer <= 0:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, drawing_purpose)
    top_cell.shapes(target).insert(pya.Region(top_cell.shapes(source)))

# boundary of the block
boundary = layout.layer(189, 0)
if top_cell.shapes(boundary).is_empty():
    top_cell.shapes(boundary).insert(top_cell.bbox())

# only numbered layers are written
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer < 0:
        layout.delete_layer(index)

layout.write(out)
print(f"wrote {out}: {len(found)} library cells, top {top}")
