# ------------------------------------------------------------------
# merge_gds.py  Final DEF streamed to GDS with the cells' layouts
# ------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells' and macros' LEFs")
parser.add_argument("--gds", action="append", default=[], help="layouts of the standard cells")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# ------------------------------------------------------------------
# DEF with the platform's layer map
# ------------------------------------------------------------------

# The technology's own LEF paths count from the DEF's folder, so the LEFs are given here in full. Cells are
# read as empty placeholders, which the layouts below fill, and stay instances in the result.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# ------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------

for file in arguments.gds:
    layout.read(file)

allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
called = set(top.called_cells())
used = sorted(layout.cell(index).name for index in called)
empty = [name for name in used if layout.cell(name).is_ghost_cell() or layout.cell(name).is_empty()]
unexplained = [name for name in empty if not (allowed and allowed.fullmatch(name))]
if unexplained:
    sys.exit(f"merge_gds: no layout for {len(unexplained)} cells, such as {', '.join(unexplained[:5])}")

# Cells of the libraries that the design does not use are left out.
unused = [cell.cell_index() for cell in layout.each_cell()
          if cell.cell_index() != top.cell_index() and cell.cell_index() not in called]
layout.delete_cells(unused)

layout.write(arguments.out)
print(f"merge_gds: {arguments.out}, top cell {top.name}, {len(used)} cells used, "
      f"{len(empty)} without layout ({', '.join(empty)})")
