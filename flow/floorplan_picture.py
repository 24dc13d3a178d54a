import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# The routed top as a floorplan: outline and notch, partitions with their
# memories, the top's cells, the channels left between them, the M8 and M9
# straps as hairlines, the bumps, and every pin edge, each labelled.

# Drawn in this order, the first on top.
STYLE = {
    "text": (0xffffff, 0, 0),
    "pin": (0xffffff, 1, 0),
    "vdd_bump": (0xff4040, 1, 0),
    "vss_bump": (0x40a0ff, 1, 0),
    "m9": (0x8a5070, 1, 0),
    "m8": (0x6a5a90, 1, 0),
    "cell": (0x50c878, 1, 0),
    "macro": (0xe0a030, 1, 1),
    "partition": (0x4a90d9, 0, 3),
    "die": (0x808080, 0, 2),
}
FILL_CELLS = ("FILLER", "DECAP", "TAPCELL")


def read_def(path):
    text = Path(path).read_text()
    die = [tuple(int(v) for v in point) for point in
           re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"^DIEAREA (.*?);", text, re.M).group(1))]
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    places = [(name.replace("\\", ""), master, int(x), int(y), orient) for name, master, x, y, orient in
              re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M)]
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    straps = []
    if special:
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"NEW (M8|M9) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", special.group(0)):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps.append((layer, int(x0), int(y0), int(x1), int(y1)))
    pins = []
    section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M)
    if section:
        for statement in section.group(0).split(";"):
            name = re.search(r"- (\S+) \+ NET", statement)
            if not name:
                continue
            for port in re.split(r"\+ PORT", statement):
                shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", port)
                if shape and place:
                    x, y = int(place.group(1)), int(place.group(2))
                    box = [int(v) for v in shape.groups()[1:]]
                    pins.append((name.group(1), shape.group(1), x + box[0], y + box[1], x + box[2], y + box[3]))
    return die, places, straps, pins


def read_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            width, height = re.search(r"SIZE (\S+) BY (\S+) ;", body).groups()
            sizes[name] = (round(float(width) * 1000), round(float(height) * 1000))
            boxes = []
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                if pin in ("VDD", "VSS"):
                    continue
                rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin_body)
                if rect:
                    boxes.append(tuple(round(float(v) * 1000) for v in rect.groups()))
            pins[name] = boxes
    return sizes, pins


def placed_box(x, y, orient, size, box=None):
    width, height = size
    x0, y0, x1, y1 = box if box else (0, 0, width, height)
    if orient in ("N", "R0"):
        return x + x0, y + y0, x + x1, y + y1
    if orient in ("FN", "MY"):
        return x + width - x1, y + y0, x + width - x0, y + y1
    if orient in ("FS", "MX"):
        return x + x0, y + height - y1, x + x1, y + height - y0
    if orient in ("S", "R180"):
        return x + width - x1, y + height - y1, x + width - x0, y + height - y0
    sys.exit(f"orientation {orient} is not drawn")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition-def", nargs=2, action="append", default=[], metavar=("MASTER", "DEF"))
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sizes, lef_pins = read_sizes(arguments.lef)
    die, places, straps, pins = read_def(arguments.def_file)
    inner = {master: read_def(path)[1] for master, path in arguments.partition_def}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(STYLE)}

    def box(layer, x0, y0, x1, y1):
        top.shapes(layers[layer]).insert(db.Box(x0, y0, x1, y1))

    def label(text, x, y, size=2500):
        top.shapes(layers["text"]).insert(db.Text(text, db.Trans(x, y), size, -1))

    top.shapes(layers["die"]).insert(db.Polygon([db.Point(x, y) for x, y in die]))
    die_x = max(x for x, _ in die)
    die_y = max(y for _, y in die)

    partitions = []
    for name, master, x, y, orient in places:
        if master not in sizes:
            continue
        outline = placed_box(x, y, orient, sizes[master])
        if master in inner:
            partitions.append((name, master, outline))
            box("partition", *outline)
            for _, inner_master, ix, iy, inner_orient in inner[master]:
                if inner_master.startswith("fake"):
                    if inner_master not in sizes:
                        sys.exit(f"no abstract of {inner_master}")
                    macro = placed_box(ix, iy, inner_orient, sizes[inner_master])
                    box("macro", *placed_box(x, y, orient, sizes[master], macro))
            for pin in lef_pins[master]:
                box("pin", *placed_box(x, y, orient, sizes[master], pin))
        elif not name.startswith(FILL_CELLS) and not master.startswith(FILL_CELLS):
            box("cell", *outline)
    if not partitions:
        sys.exit("no partition in the DEF")

    for layer, x0, y0, x1, y1 in straps:
        half = 150
        if x0 == x1:
            box(layer.lower(), x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        else:
            box(layer.lower(), min(x0, x1), y0 - half, max(x0, x1), y0 + half)
    bumps = 0
    for name, layer, x0, y0, x1, y1 in pins:
        if name in ("VDD", "VSS"):
            bumps += 1
            cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
            box("vdd_bump" if name == "VDD" else "vss_bump", cx - 700, cy - 700, cx + 700, cy + 700)
        else:
            grow = 300
            box("pin", x0 - grow, y0 - grow, x1 + grow, y1 + grow)

    # LABELS
    # A partition's pin edge gets a bar over the span of its pins.
    for name, master, (x0, y0, x1, y1) in partitions:
        label(f"{name} ({master})", (x0 + x1) // 2 - 22000, (y0 + y1) // 2, 3500)
        edges = {"south": [], "north": [], "west": [], "east": []}
        width, height = sizes[master]
        for pin in lef_pins[master]:
            px0, py0, px1, py1 = placed_box(x0, y0, "N", sizes[master], pin)
            if pin[1] < 500:
                edges["south"].append((px0, px1))
            elif pin[3] > height - 500:
                edges["north"].append((px0, px1))
            elif pin[0] < 500:
                edges["west"].append((py0, py1))
            elif pin[2] > width - 500:
                edges["east"].append((py0, py1))
        for edge, spans in edges.items():
            if not spans:
                continue
            low, high = min(a for a, _ in spans), max(b for _, b in spans)
            text = f"{len(spans)} pins"
            if edge == "north":
                box("pin", low, y1 - 600, high, y1)
                label(text, (x0 + x1) // 2 - 8000, y1 - 4000, 2500)
            elif edge == "south":
                box("pin", low, y0, high, y0 + 600)
                label(text, (x0 + x1) // 2 - 8000, y0 + 1500, 2500)
            elif edge == "west":
                box("pin", x0, low, x0 + 600, high)
                label(text, x0 + 1500, (y0 + y1) // 2 - 7000, 2500)
            else:
                box("pin", x1 - 600, low, x1, high)
                label(text, x1 - 17000, (y0 + y1) // 2 - 7000, 2500)
    notch = [(x, y) for x, y in die if 0 < x < die_x and 0 < y < die_y]
    if notch:
        nx, ny = notch[0]
        label("notch", nx + 3000, (ny + die_y) // 2 + 3000, 3500)
        label("fabric port", nx + 3000, (ny + die_y) // 2 - 2000, 2500)
        label("controller", nx + 3000, (ny + die_y) // 2 - 6000, 2500)
        label("fabric pins on", nx + 1500, ny + 7000, 2200)
        label("both inner edges", nx + 1500, ny + 3000, 2200)
    west = min(partitions, key=lambda item: item[2][0] if item[2][1] > die_y / 2 else die_x)
    if west[2][0] > 20000:
        label("top logic", 2500, (west[2][1] + west[2][3]) // 2 + 30000, 3000)
    label(f"{bumps} bumps (red VDD, blue VSS), M8 and M9 straps as hairlines", 1000, -5000, 2200)
    label("memories orange, top-level cells green, pin edges white", 1000, -9500, 2200)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#ffffff")
    view.set_config("default-text-size", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "0")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "floorplan"
    for name, (color, filled, width) in STYLE.items():
        properties = lay.LayerProperties()
        properties.source = f"{list(STYLE).index(name) + 1}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0 if filled else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(-8, -13, die_x / 1000 + 8, die_y / 1000 + 4))
    height = round(arguments.width * (die_y / 1000 + 17) / (die_x / 1000 + 16))
    view.save_image(arguments.output, arguments.width, height)
    print(f"wrote {arguments.output}: {len(partitions)} partitions, {bumps} bumps, {len(straps)} straps")


if __name__ == "__main__":
    main()
