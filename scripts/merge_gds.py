import argparse
import glob
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--macros", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

platform = args.platform
macros = args.macros.split()

# TECHNOLOGY
# The platform's technology gives the LEF and DEF layer map. Its LEF paths are relative, so they
# are replaced by absolute ones here to keep the vias when the DEF lies elsewhere.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False

# LAYOUT FROM THE DEF
layout = db.Layout()
layout.read(args.def_file, options)
tops = [cell for cell in layout.top_cells()]
if len(tops) != 1:
    sys.exit(f"expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]
print(f"top cell {top.name}, dbu {layout.dbu}")

# CELL LAYOUTS
# Every cell that the DEF placed is emptied of its LEF abstract and filled from the kit's GDS.
# Vias stay as the DEF drew them. The SRAMs and register files have no GDS and stay empty, as
# black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(layout.cell(top.name))

empty = []
for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.is_empty():
        empty.append(cell.name)
unexpected = [name for name in empty if not any(re.fullmatch(macro, name) for macro in macros)]
print(f"{len(empty)} cells without layout: {' '.join(sorted(empty))}")
if unexpected:
    sys.exit(f"cells without layout that are not macros: {' '.join(sorted(unexpected))}")

merged.write(args.out)
print(f"wrote {args.out}")
