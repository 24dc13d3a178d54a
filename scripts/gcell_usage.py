import argparse
import re
import sys
from pathlib import Path

# Routed usage across the gcell edges that a congestion report names: the
# signal wires on the horizontal layers that cross the middle of each gcell,
# against the routing tracks that run through it and the supply wires that
# take some of them.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="the router's congestion report")
    parser.add_argument("--layers", nargs="+", default=["M2", "M4"])
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tracks = {}
    for direction, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        if direction == "Y" and layer in arguments.layers:
            tracks.setdefault(layer, []).append((int(start), int(count), int(step)))
    missing = [layer for layer in arguments.layers if layer not in tracks]
    if missing:
        sys.exit(f"{arguments.def_file}: no horizontal tracks for {' '.join(missing)}")

    def segments(section):
        found = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (M\d)(?: \d+)?(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) "
                r"\( (\S+) (\S+)(?: -?\d+)? \)", section):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if layer in arguments.layers and y0 == y1:
                found.append((layer, min(int(x0), int(x1)), int(y0), max(int(x0), int(x1))))
        return found

    signal = segments(re.search(r"^NETS.*?^END NETS", text, re.S | re.M).group(0))
    supply = segments(re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0))
    boxes = [tuple(float(value) for value in match) for match in re.findall(
        r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer", Path(arguments.report).read_text())]
    if not boxes:
        sys.exit(f"{arguments.report}: no gcell named")

    print(f"{'gcell (um)':32} " + " ".join(f"{layer + ' tracks':>10} {layer + ' used':>8}" for layer in arguments.layers)
          + f" {'free':>5}")
    worst = None
    for x0, y0, x1, y1 in boxes:
        middle = round((x0 + x1) / 2 * scale)
        low, high = round(y0 * scale), round(y1 * scale)
        cells = []
        free = 0
        for layer in arguments.layers:
            rows = {start + index * step for start, count, step in tracks[layer] for index in range(count)
                    if low <= start + index * step < high}
            taken = {y for name, a, y, b in supply if name == layer and a <= middle <= b and low <= y < high}
            used = {y for name, a, y, b in signal if name == layer and a <= middle <= b and low <= y < high}
            cells.append(f"{len(rows):10d} {len(used):8d}")
            free += len(rows) - len(taken) - len(used)
        worst = free if worst is None else min(worst, free)
        print(f"({x0:7.3f}, {y0:7.3f}) - ({x1:7.3f}, {y1:7.3f}) " + " ".join(cells) + f" {free:5d}")
    print(f"\nfewest free tracks across a named gcell: {worst}")


if __name__ == "__main__":
    main()
