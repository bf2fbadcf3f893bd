"""Draw the README's picture of the routed block from its DEF.

Macros and cells are filled by what they do, over a faint outline of the M8 and M9 supply mesh, so
that the bands, SRAMs, trace strips, port registers and pins can be told apart; signal wires are left
out. Run with the Python that has KLayout's module:

    picture_readme.py FINAL.def OUT.png LEF...
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Instance classes by name, first match wins, with their fill colour.
CLASSES = [
    ("SRAM", re.compile(r"u_sram$"), 0x1F3A93),
    ("trace register strips", re.compile(r"u_trace_pipe"), 0xE67E22),
    ("replay and merge registers", re.compile(r"\.u_replay_ram\.|\.u_merge\."), 0x8E44AD),
    ("clock tree and taps", re.compile(r"^(clkbuf|clkload|early_tap|.*_tree$)"), 0xC0392B),
    ("hold buffers", re.compile(r"^hold"), 0x16A085),
    ("other cells", re.compile(r""), 0xB8B8B8),
]
SKIP = re.compile(r"^(FILLER|TAP|PHY_EDGE)")


def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    def_file, png, *lefs = sys.argv[1:]
    sizes = master_sizes(lefs)
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(i + 1, 0) for i, (name, _, _) in enumerate(CLASSES)}
    grid = layout.layer(100, 0)
    outline = layout.layer(101, 0)
    pins = layout.layer(102, 0)

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    top.shapes(outline).insert(box(*die))
    components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    placed = 0
    for entry in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        if SKIP.match(name) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        for label, pattern, _ in CLASSES:
            if pattern.search(name):
                top.shapes(layers[label]).insert(box(x, y, x + width, y + height))
                break
        placed += 1
    if placed == 0:
        sys.exit("picture_readme: no placed instance in " + def_file)

    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", text):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        half = float(width) / units / 2
        x0, y0, x1, y1 = (float(v) / units for v in (x0, y0, x1, y1))
        if x0 == x1:
            top.shapes(grid).insert(box(x0 - half, y0, x1 + half, y1))
        else:
            top.shapes(grid).insert(box(x0, y0 - half, x1, y1 + half))

    pin_section = re.search(r"PINS \d+ ;(.*?)END PINS", text, re.S).group(1)
    for entry in pin_section.split(";"):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if place and ("USE SIGNAL" in entry or "USE CLOCK" in entry):
            x, y = (float(v) / units for v in place.groups())
            top.shapes(pins).insert(box(x - 0.6, y - 0.6, x + 0.6, y + 0.6))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()

    def show(layer_index, colour, dither, frame=None, transparent=False):
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer_index).layer}/0"
        props.fill_color = colour
        props.frame_color = frame if frame is not None else colour
        props.dither_pattern = dither
        props.transparent = transparent
        view.insert_layer(view.end_layers(), props)

    show(grid, 0xDDE6F0, 0)
    for label, _, colour in CLASSES:
        show(layers[label], colour, 0)
    show(pins, 0x000000, 0)
    show(outline, 0xFFFFFF, 1, frame=0x000000)
    view.max_hier()
    view.zoom_box(box(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    view.save_image(png, 900, 990)
    print(f"picture_readme: {placed} instances drawn to {png}")


if __name__ == "__main__":
    main()
