import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

# Routed signal wire in each bin of a DEF, against the routing tracks of the
# bin on the same layers, drawn as a PNG heat map.


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not die or not nets:
        raise ValueError(f"{path}: no units, die area or NETS section")
    corners = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    tracks = {}
    for direction, start, count, step, layers in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ([^;]+);", text, re.M):
        for layer in layers.split():
            tracks.setdefault(layer, {})[direction] = int(step)
    return int(units.group(1)), corners, tracks, nets.group(1)


def segments(nets):
    # Each routed or NEW statement is a layer and a run of points, where *
    # repeats the previous coordinate.
    for statement in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)((?:\s*\([^)]*\)|\s+(?!NEW\b|ROUTED\b)[A-Za-z_]\S*)*)", nets):
        layer = statement.group(1)
        previous = None
        for point in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement.group(2)):
            x = previous[0] if point[0] == "*" else int(point[0])
            y = previous[1] if point[1] == "*" else int(point[1])
            if previous is not None and (x, y) != previous:
                yield layer, previous, (x, y)
            previous = (x, y)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def colour(usage):
    # Dark blue for no wire, through green and yellow to red at full use.
    steps = [(0.0, (20, 20, 60)), (0.25, (30, 60, 160)), (0.5, (40, 160, 80)), (0.75, (230, 210, 40)),
             (1.0, (220, 40, 30))]
    usage = max(0.0, min(usage, 1.0))
    for (low, first), (high, second) in zip(steps, steps[1:]):
        if usage <= high:
            share = (usage - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return steps[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="signal layers, such as M2 M3 M4")
    parser.add_argument("--bin", type=float, default=5.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels a bin")
    parser.add_argument("--full", type=float, default=1.0, help="usage drawn in full red")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        units, corners, tracks, nets = read_def(arguments.def_file)
    except (OSError, ValueError) as error:
        sys.exit(f"congestion map: could not run: {error}")
    missing = [layer for layer in arguments.layers if layer not in tracks]
    if missing:
        sys.exit(f"congestion map: no tracks for {' '.join(missing)}")
    width = max(x for x, _ in corners) / units
    height = max(y for _, y in corners) / units
    columns = int(width // arguments.bin) + 1
    rows = int(height // arguments.bin) + 1
    wire = [[0.0] * columns for _ in range(rows)]

    # A layer's tracks in a bin: the bin's size across them over their pitch,
    # each as long as the bin.
    capacity = 0.0
    for layer in arguments.layers:
        pitch = min(tracks[layer].values()) / units
        capacity += arguments.bin / pitch * arguments.bin

    count = 0
    for layer, start, end in segments(nets):
        if layer not in arguments.layers:
            continue
        count += 1
        (x0, y0), (x1, y1) = [(value[0] / units, value[1] / units) for value in (start, end)]
        length = abs(x1 - x0) + abs(y1 - y0)
        pieces = max(1, int(length / (arguments.bin / 4)))
        for index in range(pieces):
            share = (index + 0.5) / pieces
            x = x0 + (x1 - x0) * share
            y = y0 + (y1 - y0) * share
            wire[min(int(y // arguments.bin), rows - 1)][min(int(x // arguments.bin), columns - 1)] += length / pieces
    if count == 0:
        sys.exit("congestion map: no routed segment on the given layers")

    usage = [[value / capacity for value in row] for row in wire]
    pixels = []
    for row in reversed(usage):
        line = []
        for value in row:
            line.extend(colour(value / arguments.full) * arguments.scale)
        pixels.extend([line] * arguments.scale)
    write_png(arguments.output, pixels, columns * arguments.scale, rows * arguments.scale)

    values = sorted(value for row in usage for value in row)
    above = sum(value > 0.8 for value in values)
    print(f"congestion map: {count} segments on {' '.join(arguments.layers)}, bins of {arguments.bin:g} um, "
          f"usage median {values[len(values) // 2]:.0%}, highest {values[-1]:.0%}, "
          f"{above} of {len(values)} bins above 80%")


if __name__ == "__main__":
    main()
