import argparse
import re
import sys

# Instance name prefixes of the cells that the layout stages add, in the
# order they are tried. Every other standard cell is synthesized logic.
CLASSES = [
    ("hold buffers", re.compile(r"^hold\d")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|cts|delaybuf)")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("repair buffers", re.compile(r"^(load_slew|max_length|max_cap|rebuffer|wire|split|remap|clone|fanout)\d")),
    ("spares", re.compile(r"^spare_")),
    ("taps", re.compile(r"^(TAP_|PHY_EDGE)")),
]
ORDER = ["logic"] + [name for name, _ in CLASSES]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def classify(name):
    for label, pattern in CLASSES:
        if pattern.match(name):
            return label
    return "logic"


def read_components(path, sizes, blocks):
    figures = {label: [0, 0.0] for label in ORDER}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            name, master = match.groups()
            if master.startswith(("FILLER", "DECAP")) or master in blocks:
                continue
            if master not in sizes:
                raise SystemExit(f"{path}: no size for {master} ({name})")
            label = classify(name)
            figures[label][0] += 1
            figures[label][1] += sizes[master]
    if not inside:
        raise SystemExit(f"{path}: no COMPONENTS section")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], help="master left out, such as a macro")
    parser.add_argument("defs", nargs="+", help="NAME=DEF")
    args = parser.parse_args()
    sizes = read_sizes(args.lef)
    columns = []
    for entry in args.defs:
        label, path = entry.split("=", 1)
        columns.append((label, read_components(path, sizes, set(args.block))))
    print("class " + " ".join(f"{label}_cells {label}_um2" for label, _ in columns))
    for name in ORDER + ["total"]:
        cells = []
        for _, figures in columns:
            if name == "total":
                count = sum(value[0] for value in figures.values())
                area = sum(value[1] for value in figures.values())
            else:
                count, area = figures[name]
            cells.append(f"{count} {area:.1f}")
        print(name.replace(" ", "_") + " " + " ".join(cells))


if __name__ == "__main__":
    sys.exit(main())
