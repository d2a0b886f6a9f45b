# ------------------------------------------------------------------
# merge_gds.py    Stream the routed DEF with the cell layouts
# ------------------------------------------------------------------

# KLayout runs this with design, lyt, lefs, gds and out given by -rd.

import sys

import klayout.db as db

# ------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------

technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()

# ------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------

# Each cell that the DEF placed takes the kit's drawn layout in place of the
# outline and pins that the LEF gave it. Macros without a layout keep theirs.
library = db.Layout()
for path in gds.split():
    library.read(path)

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

missing = sorted(set(name for name in missing if not name.startswith("VIA") and "_via" not in name.lower()))
print(f"merge: {len(missing)} cells keep their LEF view: {' '.join(missing)}")
blocks = [name for name in missing if not name.startswith("fakeram")]
if blocks:
    print(f"merge: no layout for {' '.join(blocks)}")
    sys.exit(1)

layout.write(out)
print(f"merge: wrote {out}")
