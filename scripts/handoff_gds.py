# ------------------------------------------------------------------------------
# handoff_gds.py            the block's GDS leaves TopMetal2 to the chip
# ------------------------------------------------------------------------------
# Run in KLayout with -rd gds=FILE. Fails if any cell of the hierarchy, the
# banks included, holds a shape on TopVia2 (133) or TopMetal2 (134).
import sys

import pya

CHIP_LAYERS = {133: "TopVia2", 134: "TopMetal2"}

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

found = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in CHIP_LAYERS:
        continue
    shapes = top.begin_shapes_rec(index)
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    if count:
        found["%s %d/%d" % (CHIP_LAYERS[info.layer], info.layer, info.datatype)] = count

if found:
    for name, count in sorted(found.items()):
        print("%s: %d shapes in %s" % (name, count, top.name))
    sys.exit(1)
print("%s: no shape on TopVia2 or TopMetal2, %d cells" % (top.name, layout.cells()))
