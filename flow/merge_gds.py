# Vicosa-CBR GDS: the routed DEF streamed out with the layouts of the kit's cells

import glob
import os
import sys

import pya

platform = os.path.abspath(platform)
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The cells come in as empty cells named by their LEF macro, and the kit's GDS
# files then fill them by name. LEF paths are given in full, because the
# technology file counts its own from the DEF's folder.
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 2
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(platform, "lef", name + ".lef")
     for name in ("fakeram_256x64", "fakeregfile_64x64", "fakeram7_256x32")]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds)

# The kit's files bring every cell of the library, used or not.
for cell in [layout.cell(index) for index in layout.each_top_cell()]:
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The fakeram views ship no layout, so only they may stay empty.
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.child_cells() == 0 and not cell.name.startswith("fake")
         and cell.cell_index() != top.cell_index()]
if empty:
    print("GDS: cells without a layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

layout.write(out)
print("GDS: wrote %s, top cell %s" % (out, top.name))
