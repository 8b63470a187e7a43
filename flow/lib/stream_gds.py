# GDS stream of a routed DEF

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology with the kit's layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
for path in [args.def_file, args.tech] + args.lef + args.gds:
    if not os.path.isfile(path):
        sys.exit(f"stream_gds: missing {path}")

# Read the DEF with absolute LEF paths, since the technology's own paths count from the DEF's folder
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.design)
if top is None:
    sys.exit(f"stream_gds: {args.def_file} has no cell {args.design}")
print(f"stream_gds: read {args.def_file}")

# Empty the abstracts of cells and macros, keeping the vias that the DEF defines
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them from the kit's GDS
for path in args.gds:
    layout.read(path)
    print(f"stream_gds: merged {path}")

# Copy the top cell alone, then stop on any instanced cell that the GDS left empty
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.design).copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("VIA_")]
if empty:
    sys.exit(f"stream_gds: {len(empty)} cells have no layout, first {', '.join(sorted(empty)[:10])}")

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
result.write(args.out, save_options)
print(f"stream_gds: wrote {args.out}, {result.cells()} cells")
