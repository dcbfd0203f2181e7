# ============================================================================
# layout_picture.py  Layout picture of a placed or routed DEF
# ============================================================================
"""Draws the die, macros, standard cells, flops and pins of a DEF as a PNG.

Usage: $PYTHON_EXE scripts/layout_picture.py DESIGN.def OUT.png LEF [LEF ...]
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# ----------------------------------------------------------------------------
# DEF components and pins
# ----------------------------------------------------------------------------

PLACED = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PIN_PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    placed = []
    for entry in components.split(";"):
        match = PLACED.search(" ".join(entry.split()))
        if match:
            placed.append((match[1], match[2], int(match[3]), int(match[4]), match[5]))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section[1].split(";") if section else []):
        match = PIN_PLACED.search(entry)
        if match and "USE SIGNAL" in entry.replace("+ USE SIGNAL", "USE SIGNAL"):
            pins.append((int(match[1]), int(match[2])))
    return units, die, placed, pins


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

COLORS = {
    "cell": 0x7FA7D9,
    "flop": 0x2E6E3E,
    "macro": 0xD9A441,
    "pin": 0xC0392B,
}


def main():
    def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = macro_sizes(lef_paths)
    units, die, placed, pins = read_def(def_path)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", *COLORS], 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))

    for _, master, x, y, orient in placed:
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = (round(size * units) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "macro" if master.startswith(("fakeram", "srp_lane")) else "flop" if master.startswith(("SDF", "DFF", "ICG")) else "cell"
        top.shapes(layers[kind]).insert(db.Box(x, y, x + width, y + height))

    mark = round(0.004 * max(die[2] - die[0], die[3] - die[1]))
    for x, y in pins:
        top.shapes(layers["pin"]).insert(db.Box(x - mark, y - mark, x + mark, y + mark))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, index in layers.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{list(layers).index(name) + 1}/0"
        node.frame_color = 0x000000 if name in ("die", "macro") else COLORS[name]
        node.fill_color = COLORS.get(name, 0xFFFFFF)
        node.dither_pattern = 1 if name == "die" else 0
        node.transparent = name == "die"
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    width = 900
    height = round(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(png_path, width, height)


if __name__ == "__main__":
    main()
