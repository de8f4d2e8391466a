# ============================================================================
# stream.py
# GDS of alcor_smp from its DEF and the cell layouts
# ============================================================================

import re
import sys

import klayout.db as kdb

definition, output, technology, allow_empty = sys.argv[1:5]
lef_files = sys.argv[5].split()
gds_files = sys.argv[6].split()

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

# The LEF paths are given whole, because the technology file counts its own
# from the DEF's folder and a DEF elsewhere loses its vias with only a warning.
tech = kdb.Technology.technology_from_xml(open(technology).read())
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files

# The reader would also take every LEF in the DEF's folder, where the block's
# own abstracts lie once its views are written: a resumed build then stopped
# on a second MACRO alcor_smp (R22), and a parallel make could read them or
# not, by timing.
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(definition, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

cells = kdb.Layout()
for file in gds_files:
    cells.read(file)

empty = []
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    source = cells.cell(cell.name)
    if source is None:
        if re.fullmatch(allow_empty, cell.name):
            cell.clear()
            empty.append(cell.name)
        else:
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    sys.exit("stream: no layout for " + " ".join(sorted(missing)))
if empty:
    print("stream: left empty " + " ".join(sorted(empty)))

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

layout.write(output)
print(f"stream: wrote {output} with {len(list(top.each_inst()))} instances")
