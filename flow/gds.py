# GDS from the final DEF

import os
import pya

def words(name):
    return os.environ.get(name, "").split()

tech = pya.Technology()
tech.load(os.environ["KLAYOUT_TECH"])
options = tech.load_layout_options
config = options.lefdef_config

# Give the LEF files by absolute path, since the technology counts them from the DEF's folder
config.lef_files = [os.path.abspath(lef) for lef in [os.environ["TECH_LEF"]] + words("CELL_LEFS") + words("MACRO_LEFS")]
config.read_lef_with_def = False

# Take each cell's and each hardened block's layout from its GDS
config.macro_layout_files = [os.path.abspath(gds) for gds in words("GDS_FILES")]
config.macro_resolution_mode = 0

layout = pya.Layout()
print("gds: reading", os.environ["DEF_FILE"])
layout.read(os.environ["DEF_FILE"], options)
top = layout.top_cell()

# Report the cells that keep only their LEF view
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty())
print("gds: %d cells, %d without a layout: %s" % (layout.cells(), len(empty), " ".join(empty[:10])))

print("gds: writing", os.environ["GDS_FILE"])
layout.write(os.environ["GDS_FILE"])
