# ============================================================================
# gds_merge.py : routed DEF and cell layouts into one GDS
# ============================================================================

import os
import re
import sys

import pya

# design, out, tech, top, lefs and gds come from klayout's -rd options.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), lefdef.map_file)

# Routed design
layout = pya.Layout()
layout.read(design, options)

# Cell layouts
# Every cell that the DEF places takes its drawn layout in place of the
# abstract that the reader made from its LEF.
masters = set()
for path in lefs.split():
    with open(path) as text:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.M))

drawn = {}
libraries = []
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        drawn.setdefault(cell.name, cell)

missing = []
for cell in list(layout.each_cell()):
    if cell.name not in masters or cell.parent_cells() == 0:
        continue
    if cell.name not in drawn:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(drawn[cell.name])

# A cell without a drawn layout would leave the GDS short of the database.
if missing:
    print("GDS merge: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

for cell in layout.top_cells():
    if cell.name != top:
        cell.prune_cell()

# Without time stamps the same database gives the same bytes, and sign-off
# recognises a lane GDS that it has already judged by its content.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("GDS merge: wrote %s with %d cells" % (out, layout.cells()))
