"""Stream the routed DEF to GDS in KLayout, with the cells' own layouts."""
import re
import sys

import pya

# INPUTS
# Given by klayout -rd: def_file, lefs, gds, lyt, empty and out.
lef_files = lefs.split()  # noqa: F821
gds_files = gds.split()  # noqa: F821
allow_empty = re.compile(empty)  # noqa: F821

macros = set()
for path in lef_files:
    for line in open(path):
        words = line.split()
        if len(words) > 1 and words[0] == 'MACRO':
            macros.add(words[1])

technology = pya.Technology()
technology.load(lyt)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.top_cell()

# CELL LAYOUTS
# Each placed cell is replaced by its layout from the kit's GDS. The fake
# SRAM macros have none and keep their abstract from the LEF.
library = pya.Layout()
for path in gds_files:
    library.read(path)
drawn = {cell.name: cell for cell in library.each_cell()}

missing = []
for cell in list(layout.each_cell()):
    if cell.name not in macros:
        continue
    source = drawn.get(cell.name)
    if source is None:
        if not allow_empty.fullmatch(cell.name):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    sys.exit(f'no layout for {len(missing)} cells: {sorted(missing)[:8]}')

layout.write(out)  # noqa: F821
print(f'wrote {out}: top cell {top.name}, {layout.cells()} cells')
