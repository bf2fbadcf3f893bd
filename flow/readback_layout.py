import os
import sys
import time
from pathlib import Path

import klayout.db as db

# INPUTS
# The abstract LEF and the GDS of the same block. Both are read into one layout, the LEF's macro as a
# cell of its own beside the GDS top cell.
start = time.time()
lef_file, gds_file = sys.argv[1:3]
platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
top_name = "sorella_llr"
outline_layer = db.LayerInfo(235, 0)
pin_datatype = 251

layout = db.Layout()
layout.read(gds_file)
gds_cell = layout.cell(top_name)
if gds_cell is None:
    sys.exit(f"FAIL the GDS has no cell {top_name}")

technology = db.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = []
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_pins_datatype = pin_datatype
options.lefdef_config.pin_property_name = 1
abstract = db.Layout()
abstract.read(lef_file, options)
lef_source = abstract.cell(top_name)
if lef_source is None:
    sys.exit(f"FAIL the LEF has no macro {top_name}")
if abs(abstract.dbu - layout.dbu) > 1e-12:
    print(f"LEF read at {abstract.dbu} um, GDS at {layout.dbu} um")
lef_cell = layout.create_cell(top_name + "_lef")
lef_cell.copy_tree(lef_source)


# PINS AND OUTLINE
# Pin shapes on each metal's pin datatype, with the pin name as property 1, against the other
# cell's. The names of the shapes' properties differ between the readers, so a name stands where a
# shape carries one, else at the label that lies on the shape.
def pins(cell):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != pin_datatype:
            continue
        labels = []
        for shape in cell.shapes(layout.layer(info.layer, 2)).each():
            if shape.is_text():
                labels.append((shape.text.string, shape.text.trans.disp))
        for shape in cell.shapes(index).each():
            name = shape.property(1)
            box = shape.bbox()
            if name is None:
                name = next((text for text, point in labels if box.contains(point)), None)
            if name is None:
                print(f"FAIL {cell.name}: an unnamed pin shape on {info.layer}/{info.datatype} at {box}")
                continue
            found.setdefault(str(name), set()).add((info.layer, box.left, box.bottom, box.right, box.top))
    return found


def outline(cell):
    shapes = [shape.bbox() for shape in cell.shapes(layout.layer(outline_layer)).each()]
    return shapes[0] if len(shapes) == 1 else None


failures = 0
gds_pins = pins(gds_cell)
lef_pins = pins(lef_cell)
for name in sorted(set(gds_pins) | set(lef_pins)):
    if name not in lef_pins:
        print(f"FAIL pin {name}: in the GDS only")
        failures += 1
    elif name not in gds_pins:
        print(f"FAIL pin {name}: in the LEF only")
        failures += 1
    elif gds_pins[name] != lef_pins[name]:
        unit = layout.dbu
        show = lambda shapes: ", ".join(
            f"{layer} ({left * unit:.3f} {bottom * unit:.3f} {right * unit:.3f} {top * unit:.3f})"
            for layer, left, bottom, right, top in sorted(shapes))
        print(f"FAIL pin {name}: LEF {show(lef_pins[name])}, GDS {show(gds_pins[name])}")
        failures += 1

gds_outline = outline(gds_cell)
lef_outline = outline(lef_cell)
if gds_outline is None or lef_outline is None or gds_outline != lef_outline:
    print(f"FAIL outline: LEF {lef_outline}, GDS {gds_outline}")
    failures += 1
else:
    print(f"outline {gds_outline.width() * layout.dbu:.3f} by {gds_outline.height() * layout.dbu:.3f} um in both")

shapes = sum(len(found) for found in lef_pins.values())
print(f"pins {len(lef_pins)} in the LEF with {shapes} shapes, {len(gds_pins)} in the GDS, {failures} faults, "
      f"{time.time() - start:.1f} s")
print("FAIL LEF and GDS disagree" if failures else "PASS LEF and GDS agree on pins and outline")
sys.exit(1 if failures else 0)
