import argparse
import re
import sys

import numpy

# Static drop of the top's M8 and M9 mesh between the bumps and the points
# where the partitions and the top's rows draw their current. Each strap of
# one net is cut into nodes at a fixed step and at every crossing with a
# strap of the other direction; a bump holds its nodes at the supply. The
# load of a region is spread evenly over the M8 nodes above it, each M8 node
# taking the current of the band that its strap serves. What lies below M8
# (the stacked vias, the partitions' own grids and the rails) is left out.

STEP = 2.0


def read_def(path, net):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section, re.M):
        components[name] = (master, float(x) / scale, float(y) / scale)
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    block = re.search(r"^\s*- %s .*?;\s*$" % re.escape(net), special, re.S | re.M)
    if block is None:
        sys.exit(f"{path}: no special net {net}")
    straps = []
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block.group(0)):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        straps.append((layer, float(width) / scale, float(x0) / scale, float(y0) / scale,
                       float(x1) / scale, float(y1) / scale))
    if not straps:
        sys.exit(f"{path}: net {net} has no M8 or M9 strap")
    return components, straps


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", open(path).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--pad", type=float, required=True)
    parser.add_argument("--ohms-per-square", type=float, required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--power", nargs="+", required=True,
                        help="MASTER MW pairs, and TOP MW for the top's own rows")
    args = parser.parse_args()

    components, straps = read_def(args.def_file, args.net)
    sizes = read_sizes(args.lef)
    power = dict(zip(args.power[::2], map(float, args.power[1::2])))
    top_mw = power.pop("TOP", 0.0)

    # NODES
    horizontal = [s for s in straps if s[0] == "M8"]
    vertical = [s for s in straps if s[0] == "M9"]
    nodes = {}
    edges = []

    def node(key):
        if key not in nodes:
            nodes[key] = len(nodes)
        return nodes[key]

    def chain(points, width, along):
        points = sorted(set(points))
        for a, b in zip(points, points[1:]):
            length = b - a
            if length > 1e-6:
                edges.append((node(along(a)), node(along(b)), args.ohms_per_square * length / width))

    for _, width, x0, y0, x1, y1 in horizontal:
        cuts = [vx for _, _, vx, vy0, _, vy1 in vertical if min(x0, x1) <= vx <= max(x0, x1)
                and min(vy0, vy1) <= y0 <= max(vy0, vy1)]
        points = list(numpy.arange(min(x0, x1), max(x0, x1), STEP)) + [max(x0, x1)] + cuts
        chain(points, width, lambda x, y=y0: (round(x, 3), round(y, 3)))
    for _, width, x0, y0, x1, y1 in vertical:
        cuts = [hy for _, _, hx0, hy, hx1, _ in horizontal if min(hx0, hx1) <= x0 <= max(hx0, hx1)
                and min(y0, y1) <= hy <= max(y0, y1)]
        points = list(numpy.arange(min(y0, y1), max(y0, y1), STEP)) + [max(y0, y1)] + cuts
        chain(points, width, lambda y, x=x0: (round(x, 3), round(y, 3)))

    # LOADS
    # Each region's current goes to the M8 nodes inside it, evenly.
    amps = numpy.zeros(len(nodes))
    m8_nodes = [(key, index) for key, index in nodes.items()
                if any(abs(key[1] - s[3]) < 1e-3 for s in horizontal)]
    regions = []
    for name, (master, x, y) in components.items():
        if master in power:
            width, height = sizes[master]
            regions.append((x, y, x + width, y + height, power[master]))
    total = 0.0
    for lx, ly, ux, uy, mw in regions:
        inside = [index for (x, y), index in m8_nodes if lx <= x <= ux and ly <= y <= uy]
        if not inside:
            sys.exit(f"no M8 node over the region {lx} {ly} {ux} {uy}")
        amps[inside] += mw / 1000.0 / args.volts / len(inside)
        total += mw
    outside = [index for (x, y), index in m8_nodes
               if not any(lx <= x <= ux and ly <= y <= uy for lx, ly, ux, uy, _ in regions)]
    if top_mw and outside:
        amps[outside] += top_mw / 1000.0 / args.volts / len(outside)
        total += top_mw

    # SOURCES
    fixed = set()
    for line in open(args.bumps):
        net, layer, x, y = line.split()
        if net != args.net:
            continue
        x, y = float(x), float(y)
        for (nx, ny), index in nodes.items():
            if abs(nx - x) < 1e-3 and abs(ny - y) <= args.pad / 2:
                fixed.add(index)
    if not fixed:
        sys.exit(f"no bump of {args.net} lies on a strap")

    # SOLVE
    # Node voltages are drops below the supply; bumps have none.
    count = len(nodes)
    conductance = numpy.zeros((count, count))
    for a, b, ohms in edges:
        g = 1.0 / ohms
        conductance[a, a] += g
        conductance[b, b] += g
        conductance[a, b] -= g
        conductance[b, a] -= g
    free = [index for index in range(count) if index not in fixed]
    drop = numpy.zeros(count)
    reduced = conductance[numpy.ix_(free, free)]
    drop[free] = numpy.linalg.solve(reduced, amps[free])
    worst = int(numpy.argmax(drop))
    place = next(key for key, index in nodes.items() if index == worst)
    print(f"MESH: {args.net} {total:.1f} mW over {count} nodes and {len(fixed)} bump nodes, "
          f"worst drop {1000 * drop[worst]:.2f} mV ({100 * drop[worst] / args.volts:.2f}%) "
          f"at {place[0]:.1f} {place[1]:.1f} um, mean {1000 * drop.mean():.2f} mV")


if __name__ == "__main__":
    main()
