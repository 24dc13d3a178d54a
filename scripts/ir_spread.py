import argparse
import csv
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path

# Where a drop analysis draws each block's current, read from its segment
# currents (ir/NET.current.csv). The file gives each segment's current without
# its direction, so a node draws current when no choice of directions for its
# segments balances them; the smallest imbalance is a lower bound on what it
# draws. The file prints four digits, so an imbalance within 0.2% of the
# node's largest segment current is taken as rounding.


def blocks(def_file, lefs, layer):
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE (\S+) BY (\S+) ;",
                                               Path(lef).read_text(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    found = {}
    text = Path(def_file).read_text()
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master in sizes:
            if orient != "N":
                sys.exit(f"{name}: orientation {orient} is not read")
            x0, y0 = int(x) / 1000, int(y) / 1000
            found[name] = (x0, y0, x0 + sizes[master][0], y0 + sizes[master][1])
    if not found:
        sys.exit(f"{def_file}: no instance of {' '.join(sizes)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the blocks' abstracts")
    parser.add_argument("--run", required=True, help="a sign-off folder with ir/NET.current.csv")
    parser.add_argument("--layer", default="M5", help="the blocks' supply pin layer")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--list", metavar="BLOCK", help="also list that block's drawing nodes with their segments")
    arguments = parser.parse_args()
    listed = []

    outlines = blocks(arguments.def_file, arguments.lef, arguments.layer)
    print(f"{'net':4} {'block':10} {'nodes':>6} {'drawing':>8} {'at least mA':>12} {'largest mA':>11}")
    for net in arguments.nets:
        path = Path(arguments.run) / "ir" / f"{net}.current.csv"
        if not path.is_file():
            sys.exit(f"no file {path}")
        segments = defaultdict(list)
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader)
            if len(header) != 7:
                sys.exit(f"{path}: unread header {header}")
            for row in reader:
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                amps = float(row[6])
                segments[first].append(amps)
                segments[second].append(amps)
        for name, (x0, y0, x1, y1) in sorted(outlines.items()):
            nodes = [node for node in segments
                     if node[0] == arguments.layer and x0 <= node[1] <= x1 and y0 <= node[2] <= y1]
            drawn = []
            rows = defaultdict(float)
            for node in nodes:
                currents = segments[node]
                if len(currents) > 14:
                    sys.exit(f"{path}: node {node} has {len(currents)} segments")
                least = min(abs(sum(sign * amps for sign, amps in zip(signs, currents)))
                            for signs in itertools.product((1, -1), repeat=len(currents)))
                if least > 2e-3 * max(currents) + 1e-9:
                    drawn.append(least)
                    rows[node[2]] += least
                    if name == arguments.list:
                        listed.append(f"{net} {node[0]} ({node[1]:.4f}, {node[2]:.4f}) draws at least "
                                      f"{1000 * least:.3f} mA; segments (mA): "
                                      + " ".join(f"{1000 * amps:.3f}" for amps in currents))
            print(f"{net:4} {name:10} {len(nodes):6d} {len(drawn):8d} {1000 * sum(drawn):12.2f} "
                  f"{1000 * max(drawn, default=0):11.2f}  rows (um): " +
                  " ".join(f"{y:.2f}" for y in sorted(rows, key=rows.get, reverse=True)[:4]))
    if listed:
        print()
        print("\n".join(listed))


if __name__ == "__main__":
    main()
