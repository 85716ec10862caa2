# ------------------------------------------------------------------------------
# merge_gds.py                 GDS of the routed block from its DEF
# ------------------------------------------------------------------------------
# Run in KLayout with -rd design=DEF -rd out=GDS -rd platform=DIR -rd macros=DIR.
import os
import sys

import pya

MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Reader set-up
# ------------------------------------------------------------------------------
# LEF paths are given whole, because the technology file would take them
# from the DEF's folder and drop the vias of a DEF read from elsewhere.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(macros, MACRO + ".lef"),
]
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Cell layouts from the kit's GDS, in place of their LEF abstracts
libraries = []
for path in (os.path.join(platform, "gds", "sg13g2_stdcell.gds"), os.path.join(macros, MACRO + ".gds")):
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries

# ------------------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------------------
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Every placed cell must come with its drawn layout
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA_"):
        continue
    if cell.is_ghost_cell() or cell.bbox().empty():
        missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

# No date in the header, so that a rebuild gives the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print("wrote %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
