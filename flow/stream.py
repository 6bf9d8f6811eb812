"""Stream a placed and routed DEF to GDS with the kit's cell layouts."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True, type=Path)
parser.add_argument("--def", dest="def_file", required=True, type=Path)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True, type=Path, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()

# LEF AND DEF
# The technology file names no LEF, and paths in it would count from the
# DEF's folder, so the LEFs are given here by absolute path. Without them the
# GDS would lose its vias with only a warning.
technology = db.Technology()
technology.load(str(args.platform / "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = str((args.platform / "sg13g2.map").resolve())
options.lefdef_config.lef_files = [str(path.resolve()) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(str(args.def_file), options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

# CELL LAYOUTS
# The abstracts that the DEF placed are emptied and filled from the kit's
# GDS. The vias that KLayout made from the LEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(str(path))

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

# CHECKS
# Only the cells that the DEF places must have a layout: the SRAMs' own
# GDS holds some empty cells.
errors = []
placed = result.cell(args.top)
for index in placed.each_child_cell():
    cell = result.cell(index)
    if cell.is_empty():
        errors.append(f"cell {cell.name} has no layout")
# The SRAMs' GDS has VIA_ cells of its own, so only the vias that the top
# cell places count.
vias = sum(1 for instance in placed.each_inst() if instance.cell.name.startswith("VIA_"))
if vias == 0:
    errors.append("the top cell places no via")
for error in errors:
    print("stream:", error)
if errors:
    sys.exit(1)

result.write(str(args.out))
print(f"stream: {args.out} with {result.cells() - 1} cells below {args.top} and {vias} vias placed")
