# GDS of the top: the routed DEF, with every cell taken from its own GDS (the kit's
# standard cells and the partitions' layouts). Run by KLayout:
#   klayout -zz -r merge_gds.py -rd tech=LYT -rd design=DEF -rd lefs="..." -rd gds="..." -rd out=GDS
import re
import sys

import pya

allowed_empty = re.compile(r"fake.*")

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_layout_files = gds.split()
config.macro_resolution_mode = 1
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)
# Every cell placed in the design must come with shapes, but for the SRAM models
empty = []
for cell in layout.each_cell():
    if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    print("merge: cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

layout.write(out)
print("merge: wrote %s with %d cells" % (out, layout.cells()))
