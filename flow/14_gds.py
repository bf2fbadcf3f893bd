import re
import sys
from pathlib import Path

import pya

# INPUTS
# klayout -rd passes in_def, out_gds and platform. LEF paths are given in full, since the technology file's
# own list counts from the DEF's folder and a DEF read from elsewhere would lose its vias.
platform = Path(platform)
technology = pya.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [str(platform / "lef" / "asap7_tech_1x_201209.lef")] + [
    str(platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")
] + [str(platform / "lef" / "fakeram_256x64.lef")]
config.read_lef_with_def = False

# CELL LAYOUTS
# The kit's layouts stand in for the LEF cells. The SRAM has none and stays an empty cell, which
# sign-off takes as a black box with its LEF pins.
cell_layouts = []
for flavour in ("R", "L", "SL"):
    library = pya.Layout()
    library.read(str(platform / "gds" / f"asap7sc7p5t_28_{flavour}_220121a.gds"))
    cell_layouts.append(library)
config.macro_layouts = cell_layouts
allowed_empty = re.compile(r"fakeram.*")

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"expected one top cell, found {[cell.name for cell in top]}")
top = top[0]

# CHECKS
# Every cell below the top has a layout, the SRAM aside, and the signal vias came through.
failures = 0
vias = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA"):
        vias += 1
    if cell.is_ghost_cell():
        cell.ghost_cell = False
    if cell.is_empty() or cell.bbox().empty():
        if allowed_empty.fullmatch(cell.name):
            print(f"empty cell {cell.name}, allowed")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            failures += 1
if vias == 0:
    print("ERROR no via cells: the LEF files were not read")
    failures += 1
if failures:
    sys.exit(f"{failures} faults, no GDS written")

# No time stamps, so that the same DEF gives the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_gds, save_options)
print(f"wrote {out_gds}: top {top.name}, {layout.cells()} cells, {vias} via cells")
