import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
sys.path.insert(0, str(Path(__file__).parent / "checks"))
from congestion_map import segments, write_png  # noqa: E402
from layout_data import component_box, read_def, read_lef  # noqa: E402

# An area of a routed DEF as a PNG: the cells' outlines, every signal wire
# dimmed, and the wires of the nets that an ECO routed again in full colour
# by layer, with the spare cells that it used filled.

LAYER_COLOURS = {
    "M1": (90, 90, 90), "M2": (40, 120, 255), "M3": (60, 220, 90), "M4": (255, 80, 80),
    "M5": (255, 200, 40), "M6": (200, 90, 255), "M7": (40, 230, 230),
}


def net_texts(path):
    text = Path(path).read_text()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise ValueError(f"{path}: no NETS section")
    found = {}
    for statement in re.split(r"\n\s*-\s+", nets.group(1))[1:]:
        name = statement.split(None, 1)[0]
        found[name] = statement
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--eco-log", required=True, help="the ECO stage's log, which names the nets routed again")
    parser.add_argument("--area", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=20.0, help="pixels per um")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    log = Path(arguments.eco_log).read_text()
    changed = re.search(r"nets routed again: ([^\n]*)", log)
    if not changed:
        sys.exit(f"eco picture: no routed nets in {arguments.eco_log}")
    changed = set(changed.group(1).split())
    used = set(re.findall(r"^ECO: (spare_\d+_\d+) \(", log, re.M))

    masters = read_lef(arguments.lef)
    design = read_def(arguments.def_path, nets=False)
    units = design["units"]
    x0, y0, x1, y1 = arguments.area
    width = int((x1 - x0) * arguments.scale)
    height = int((y1 - y0) * arguments.scale)
    image = [[(0, 0, 0)] * width for _ in range(height)]

    def pixel(x, y):
        column = int((x - x0) * arguments.scale)
        row = height - 1 - int((y - y0) * arguments.scale)
        return column, row

    def put(column, row, colour):
        if 0 <= column < width and 0 <= row < height:
            image[row][column] = colour

    # CELLS
    for name, component in design["components"].items():
        if component[1] is None:
            continue
        box = component_box(design, name, masters)
        if box[2] < x0 or box[0] > x1 or box[3] < y0 or box[1] > y1:
            continue
        left, top = pixel(box[0], box[3])
        right, bottom = pixel(box[2], box[1])
        fill = name in used
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                edge = row in (top, bottom) or column in (left, right)
                if fill:
                    put(column, row, (255, 255, 255) if edge else (150, 150, 150))
                elif edge:
                    put(column, row, (70, 70, 70))

    # WIRES
    drawn = 0
    for changed_pass in (False, True):
        for name, statement in net_texts(arguments.def_path).items():
            if (name in changed) != changed_pass:
                continue
            for layer, start, end in segments(statement):
                colour = LAYER_COLOURS.get(layer, (255, 255, 255))
                if not changed_pass:
                    colour = tuple(value // 4 for value in colour)
                (ax, ay), (bx, by) = [(point[0] / units, point[1] / units) for point in (start, end)]
                steps = max(1, int(max(abs(bx - ax), abs(by - ay)) * arguments.scale))
                for step in range(steps + 1):
                    column, row = pixel(ax + (bx - ax) * step / steps, ay + (by - ay) * step / steps)
                    put(column, row, colour)
                drawn += changed_pass
    if not drawn:
        sys.exit(f"eco picture: none of the {len(changed)} changed nets has a wire in the area")

    write_png(arguments.output, [[value for colour in row for value in colour] for row in image], width, height)
    print(f"eco picture: {arguments.output}, {len(changed)} changed nets, {len(used)} spares")


if __name__ == "__main__":
    main()
