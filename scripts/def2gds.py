# Stream a routed DEF to GDS with the cells' and macros' own layouts merged in.
# Run by KLayout: klayout -zz -r scripts/def2gds.py -rd def=... -rd top=... -rd lefs="..." -rd gds="..." -rd out=...
#   -rd tech=... (the kit's .lyt, for its DEF reader settings) -rd map=... (layer map) [-rd allow_empty=REGEX]
# LEF paths are given whole, because a .lyt's own paths count from the DEF's folder and the vias
# would be lost with only a warning.

import os
import re
import sys

import pya

names = {"def", "top", "lefs", "gds", "out", "tech", "map"}
missing = sorted(name for name in names if name not in globals())
if missing:
    print("def2gds: missing settings " + " ".join(missing))
    sys.exit(2)

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = map
# A relative LEF path would count from the DEF's folder, and a macro whose LEF is not found becomes an
# empty dummy with only a warning, which shifts a mirrored instance (run t12: a partition's pins off grid)
lef_files = [os.path.abspath(name) for name in lefs.split()]
absent = [name for name in lef_files if not os.path.isfile(name)]
if absent:
    print("def2gds: no LEF file " + " ".join(absent))
    sys.exit(1)
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
design = layout.cell(top)
if design is None:
    print(f"def2gds: no cell {top} in the DEF")
    sys.exit(1)

# Cells come from their own layouts, so the LEF outlines are cleared first
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# The SRAM layouts hold a few bit-cell kit cells that are empty by design
empty_allowed = re.compile(globals().get("allow_empty", "^$"))
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("VIA_") and not empty_allowed.match(cell.name):
        print(f"def2gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"def2gds: cell {cell.name} is not placed in {top}")
        errors += 1
if errors:
    sys.exit(1)

result.write(out)
print(f"def2gds: wrote {out} with {result.cells()} cells")
