import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy
import scipy.sparse
import scipy.sparse.csgraph
import scipy.sparse.linalg

# Static drop of the top's supply grid between its bumps and the supply pins
# of every partition and of every top-level cell. The grid is taken as drawn
# in the top's DEF, each via at its own cut count and each metal piece of a
# via at its own size. Every shape is a resistor chain along its long axis,
# cut into nodes wherever a via cut lands, another shape of its layer meets
# it, or a load draws current. The cuts of one via that lie in one cell of a
# CLUSTER um grid share a node. Loads of the top's own cells come from the
# top's power map; each partition's load comes from its own drop analysis,
# as the current that leaves its M5 supply pins at each via below them.

CLUSTER = 0.25
MESSAGES = []


def fail(message):
    print(f"GRID-DROP FAIL {message}")
    sys.exit(1)


# KIT RESISTANCES
def read_kit(tech_lef, rc_tcl):
    text = Path(tech_lef).read_text()
    layers = {}
    order = []
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        kind = re.search(r"TYPE (\S+) ;", body)
        width = re.search(r"^\s*WIDTH (\S+) ;", body, re.M)
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            layers[name] = {"kind": kind.group(1), "width": float(width.group(1)) if width else None}
            order.append(name)
    for index, name in enumerate(order):
        layers[name]["index"] = index
    vias = {}
    for name, body in re.findall(r"^VIA (\S+) DEFAULT\s*\n(.*?)^END \1", text, re.S | re.M | re.I):
        vias[name] = read_lef_via(body)
    rc = Path(rc_tcl).read_text()
    ohms = {}
    for layer, value in re.findall(r"set_layer_rc -layer (\S+) -resistance (\S+)", rc):
        ohms[layer] = float(value) * 1000 * layers[layer]["width"]
    for via, value in re.findall(r"set_layer_rc -via (\S+) -resistance (\S+)", rc):
        ohms[via] = float(value) * 1000
    # The kit's RC file gives M8 and M9 nothing. They take M7's sheet
    # resistance, the highest of the three upper layers' values on hand.
    for layer in ("M8", "M9"):
        ohms.setdefault(layer, ohms["M7"])
    for name, layer in layers.items():
        if name.startswith(("M", "V")) and name not in ohms and name not in ("V0", "V9"):
            fail(f"{rc_tcl}: no resistance for {name}")
    return layers, vias, ohms


def read_lef_via(body):
    shapes = []
    layer = None
    for line in body.splitlines():
        line = line.strip()
        match = re.match(r"LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match:
            shapes.append((layer, *[round(float(value) * 1000) for value in match.groups()]))
    return shapes


# DEF
def sections(text):
    found = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\s*\n(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def statements(section):
    return [part.strip() for part in section.split(";") if part.strip()]


def read_def_vias(section, layers):
    vias = {}
    for statement in statements(section):
        tokens = statement.replace("(", " ").replace(")", " ").split()
        name = tokens[1]
        if "VIARULE" in tokens:
            fields = {}
            index = 2
            while index < len(tokens):
                if tokens[index] == "+":
                    key = tokens[index + 1]
                    values = []
                    index += 2
                    while index < len(tokens) and tokens[index] != "+":
                        values.append(tokens[index])
                        index += 1
                    fields[key] = values
                else:
                    index += 1
            if "PATTERN" in fields:
                fail(f"via {name}: cut patterns are not read")
            cut_w, cut_h = [int(value) for value in fields["CUTSIZE"]]
            bottom, cut, top = fields["LAYERS"]
            space_x, space_y = [int(value) for value in fields["CUTSPACING"]]
            bottom_x, bottom_y, top_x, top_y = [int(value) for value in fields["ENCLOSURE"]]
            rows, columns = [int(value) for value in fields.get("ROWCOL", ["1", "1"])]
            origin_x, origin_y = [int(value) for value in fields.get("ORIGIN", ["0", "0"])]
            offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            width = columns * cut_w + (columns - 1) * space_x
            height = rows * cut_h + (rows - 1) * space_y
            shapes = []
            for row in range(rows):
                for column in range(columns):
                    x = -width // 2 + column * (cut_w + space_x) + origin_x
                    y = -height // 2 + row * (cut_h + space_y) + origin_y
                    shapes.append((cut, x, y, x + cut_w, y + cut_h))
            shapes.append((bottom, -width // 2 - bottom_x + origin_x + offsets[0],
                           -height // 2 - bottom_y + origin_y + offsets[1],
                           width - width // 2 + bottom_x + origin_x + offsets[0],
                           height - height // 2 + bottom_y + origin_y + offsets[1]))
            shapes.append((top, -width // 2 - top_x + origin_x + offsets[2],
                           -height // 2 - top_y + origin_y + offsets[3],
                           width - width // 2 + top_x + origin_x + offsets[2],
                           height - height // 2 + top_y + origin_y + offsets[3]))
        else:
            shapes = [(layer, *[int(value) for value in box]) for layer, *box in
                      re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
            if not shapes or "POLYGON" in statement:
                fail(f"via {name}: no rectangles read")
        for layer, *_ in shapes:
            if layer not in layers:
                fail(f"via {name}: unknown layer {layer}")
        vias[name] = shapes
    return vias


def read_components(section):
    components = {}
    for statement in statements(section):
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x), int(y), orient)
    return components


def read_special(section, net, vias):
    """Return wires as (layer, x0, y0, x1, y1) boxes and via placements."""
    block = None
    for statement in statements(section):
        if re.match(rf"- {re.escape(net)}\b", statement):
            block = statement
    if block is None:
        fail(f"the DEF has no special net {net}")
    boxes = []
    placements = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
        part = re.sub(r"\+ (?:USE|SOURCE|WEIGHT)\b.*", "", part, flags=re.S)
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        layer, width = tokens[0], int(tokens[1])
        index = 2
        while index < len(tokens) and tokens[index] == "+":
            index += 3 if tokens[index + 1] in ("SHAPE", "STYLE", "MASK") else 2
        points = []
        while index < len(tokens):
            if tokens[index] == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = end + 1
            elif tokens[index] in vias:
                placements.append((tokens[index], points[-1][0], points[-1][1]))
                index += 1
            elif tokens[index] == "+":
                break
            else:
                fail(f"special net {net}: unread token {tokens[index]} in {' '.join(tokens[:12])}")
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                fail(f"special net {net}: diagonal wire on {layer}")
            half = width // 2
            if x0 == x1:
                boxes.append((layer, x0 - half, min(y0, y1), x0 + width - half, max(y0, y1)))
            else:
                boxes.append((layer, min(x0, x1), y0 - half, max(x0, x1), y0 + width - half))
    return boxes, placements


def read_bumps(section, net):
    bumps = []
    for statement in statements(section):
        if not re.match(rf"- \S+ \+ NET {re.escape(net)}\b", statement):
            continue
        for port in re.split(r"\+ PORT", statement):
            shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if shape and place:
                layer, *box = shape.groups()
                x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                if orient != "N":
                    fail(f"bump of {net} at ({x}, {y}) has orientation {orient}")
                x0, y0, x1, y1 = [int(value) for value in box]
                bumps.append((layer, x + x0, y + y0, x + x1, y + y1))
    return bumps


# LEF
def read_macros(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
            pins = defaultdict(list)
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                layer = None
                for line in pin_body.splitlines():
                    match = re.match(r"\s*LAYER (\S+) ;", line)
                    if match:
                        layer = match.group(1)
                    match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
                    if match and layer:
                        pins[pin].append((layer, *[round(float(value) * 1000) for value in match.groups()]))
            macros[name] = {"size": (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)),
                            "pins": pins}
    return macros


def transform(point, place, size):
    x, y = point
    _, origin_x, origin_y, orient = place
    width, height = size
    moved = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}
    if orient not in moved:
        fail(f"orientation {orient} is not read")
    moved_x, moved_y = moved[orient]
    return origin_x + moved_x, origin_y + moved_y


def transform_box(box, place, size):
    layer, x0, y0, x1, y1 = box
    ax, ay = transform((x0, y0), place, size)
    bx, by = transform((x1, y1), place, size)
    return layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# NETWORK
class Grid:
    def __init__(self, layers, ohms):
        self.layers = layers
        self.ohms = ohms
        self.shapes = []
        self.kinds = []
        self.index = defaultdict(lambda: defaultdict(list))
        self.bucket = 2000
        self.points = defaultdict(dict)
        self.parent = []
        self.resistors = []

    def add_shape(self, box, kind):
        layer, x0, y0, x1, y1 = box
        if x1 <= x0 or y1 <= y0:
            return
        number = len(self.shapes)
        self.shapes.append(box)
        self.kinds.append(kind)
        for bx in range(x0 // self.bucket, x1 // self.bucket + 1):
            for by in range(y0 // self.bucket, y1 // self.bucket + 1):
                self.index[layer][(bx, by)].append(number)

    def containing(self, layer, x, y):
        found = []
        for number in self.index[layer].get((x // self.bucket, y // self.bucket), ()):
            _, x0, y0, x1, y1 = self.shapes[number]
            if x0 <= x <= x1 and y0 <= y <= y1:
                found.append(number)
        return found

    def node(self, number, x, y):
        _, x0, y0, x1, y1 = self.shapes[number]
        along = x if x1 - x0 >= y1 - y0 else y
        table = self.points[number]
        if along not in table:
            table[along] = len(self.parent)
            self.parent.append(len(self.parent))
        return table[along]

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, nodes):
        roots = [self.find(node) for node in nodes]
        for root in roots[1:]:
            self.parent[root] = roots[0]
        return roots[0]

    def point(self, layer, x, y):
        """The node of every shape of the layer at (x, y), joined; None if no shape lies there."""
        found = self.containing(layer, x, y)
        if not found:
            return None
        return self.join([self.node(number, x, y) for number in found])

    def join_overlaps(self):
        for layer, buckets in self.index.items():
            seen = set()
            for members in buckets.values():
                for first in range(len(members)):
                    for second in range(first + 1, len(members)):
                        pair = (members[first], members[second])
                        if pair in seen:
                            continue
                        seen.add(pair)
                        _, ax0, ay0, ax1, ay1 = self.shapes[pair[0]]
                        _, bx0, by0, bx1, by1 = self.shapes[pair[1]]
                        x0, y0, x1, y1 = max(ax0, bx0), max(ay0, by0), min(ax1, bx1), min(ay1, by1)
                        if x0 <= x1 and y0 <= y1:
                            x, y = (x0 + x1) // 2, (y0 + y1) // 2
                            self.join([self.node(pair[0], x, y), self.node(pair[1], x, y)])

    def add_cut(self, bottom, top, x, y, cuts, cut_layer):
        low = self.point(bottom, x, y)
        high = self.point(top, x, y)
        if low is None or high is None:
            return False
        self.resistors.append((low, high, self.ohms[cut_layer] / cuts))
        return True

    def wires(self):
        for number, table in self.points.items():
            layer, x0, y0, x1, y1 = self.shapes[number]
            width = min(x1 - x0, y1 - y0)
            positions = sorted(table)
            for first, second in zip(positions, positions[1:]):
                self.resistors.append((table[first], table[second],
                                       self.ohms[layer] * (second - first) / width))


def place_via(grid, name, shapes, x, y, layers, clusters):
    metals = [shape for shape in shapes if grid.layers[shape[0]]["kind"] == "ROUTING"]
    cuts = [shape for shape in shapes if grid.layers[shape[0]]["kind"] == "CUT"]
    if len(metals) != 2 or not cuts:
        fail(f"via {name}: {len(metals)} metal shapes and {len(cuts)} cuts")
    metals.sort(key=lambda shape: grid.layers[shape[0]]["index"])
    for layer, x0, y0, x1, y1 in metals:
        grid.add_shape((layer, x + x0, y + y0, x + x1, y + y1), "via")
    if name not in clusters:
        groups = defaultdict(list)
        step = round(CLUSTER * 1000)
        for layer, x0, y0, x1, y1 in cuts:
            groups[((x0 + x1) // 2 // step, (y0 + y1) // 2 // step)].append(((x0 + x1) // 2, (y0 + y1) // 2))
        clusters[name] = [(layer, round(sum(p[0] for p in group) / len(group)),
                           round(sum(p[1] for p in group) / len(group)), len(group))
                          for group in groups.values()]
    return [(metals[0][0], metals[1][0], cut_layer, x + dx, y + dy, count)
            for cut_layer, dx, dy, count in clusters[name]]


# LOADS
def top_loads(power_tsv, components, macros, net, volts, partitions):
    loads = []
    missing = 0
    total = 0.0
    with open(power_tsv) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            watts = float(row["total_w"])
            if name in partitions:
                continue
            if watts <= 0:
                continue
            if name not in components:
                fail(f"{power_tsv}: instance {name} is not in the DEF")
            master = components[name][0]
            if master not in macros or not macros[master]["pins"].get(net):
                missing += 1
                continue
            layer, x0, y0, x1, y1 = macros[master]["pins"][net][0]
            x, y = transform(((x0 + x1) // 2, (y0 + y1) // 2), components[name], macros[master]["size"])
            loads.append((layer, x, y, watts / volts, name))
            total += watts
    if missing:
        fail(f"{power_tsv}: {missing} loaded instances have no {net} pin in the cell abstracts")
    return loads, total


def partition_loads(current_csv, place, size, pin_layer):
    """Current that leaves the partition's supply pins at each via below them."""
    below = None
    loads = defaultdict(float)
    rows = 0
    with open(current_csv) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if len(header) != 7 or "Current" not in header[6]:
            fail(f"{current_csv}: unread header {header}")
        for row in reader:
            rows += 1
            first, second = row[0], row[3]
            if (first == pin_layer) == (second == pin_layer):
                continue
            if first == pin_layer:
                x, y = float(row[1]), float(row[2])
            else:
                x, y = float(row[4]), float(row[5])
            loads[(round(x * 1000), round(y * 1000))] += abs(float(row[6]))
    if not rows or not loads:
        fail(f"{current_csv}: no current leaves the {pin_layer} pins")
    return [(pin_layer, *transform(point, place, size), amps) for point, amps in loads.items()]


def worst_cell_drop(voltage_csv, net, volts):
    worst = None
    with open(voltage_csv) as stream:
        for row in csv.DictReader(stream):
            value = float(row["Voltage"])
            drop = volts - value if net == "VDD" else value
            worst = drop if worst is None else max(worst, drop)
    if worst is None:
        fail(f"{voltage_csv}: no node voltages")
    return worst


def lumped_point(voltage_csv, instance):
    if not voltage_csv.is_file():
        fail(f"no file {voltage_csv}")
    with open(voltage_csv) as stream:
        for row in csv.DictReader(stream):
            if row["Instance"] == instance:
                return round(float(row["X location"]) * 1000), round(float(row["Y location"]) * 1000)
    fail(f"{voltage_csv}: no node of {instance}")


# SOLVE
def solve(grid, sources, loads):
    size = len(grid.parent)
    roots = numpy.array([grid.find(node) for node in range(size)])
    unique, compact = numpy.unique(roots, return_inverse=True)
    count = len(unique)
    first = numpy.array([compact[a] for a, _, _ in grid.resistors])
    second = numpy.array([compact[b] for _, b, _ in grid.resistors])
    conductance = numpy.array([1.0 / max(ohms, 1e-6) for _, _, ohms in grid.resistors])
    keep = first != second
    first, second, conductance = first[keep], second[keep], conductance[keep]
    matrix = scipy.sparse.coo_matrix(
        (numpy.concatenate([conductance, conductance, -conductance, -conductance]),
         (numpy.concatenate([first, second, first, second]), numpy.concatenate([first, second, second, first]))),
        shape=(count, count)).tocsr()
    current = numpy.zeros(count)
    for node, amps in loads:
        current[compact[node]] += amps
    fixed = numpy.zeros(count, dtype=bool)
    fixed[[compact[node] for node in sources]] = True

    # Every loaded node must reach a bump.
    adjacency = scipy.sparse.coo_matrix((numpy.ones(len(first)), (first, second)), shape=(count, count))
    _, labels = scipy.sparse.csgraph.connected_components(adjacency, directed=False)
    fed = numpy.zeros(labels.max() + 1, dtype=bool)
    fed[labels[fixed]] = True
    stranded = (~fed[labels]) & (current > 0)
    free = ~fixed & fed[labels]
    inner = matrix[free][:, free]
    drop = numpy.full(count, numpy.nan)
    drop[fixed] = 0.0
    drop[free] = scipy.sparse.linalg.spsolve(inner.tocsc(), current[free])
    residual = inner @ drop[free] - current[free]
    return drop, compact, stranded, numpy.abs(residual).max() if residual.size else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--power", required=True, help="the top's power map (instances.tsv)")
    parser.add_argument("--partition", nargs=3, action="append", default=[],
                        metavar=("MASTER", "LEF", "RUN"), help="a partition's abstract and its sign-off folder")
    parser.add_argument("--pin-layer", default="M5")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--volts", type=float, required=True, help="the supply of the power analysis")
    parser.add_argument("--share-of", type=float, required=True, help="the supply that the limits are shares of")
    parser.add_argument("--top-limit", type=float, required=True, help="percent")
    parser.add_argument("--total-limit", type=float, required=True, help="percent")
    parser.add_argument("--like-signoff", metavar="RUN", help="a top sign-off folder: each partition's current "
                        "is loaded as that run's check loads it, to compare the two")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.tech_lef, arguments.rc, arguments.power, *arguments.lef]:
        if not Path(path).is_file():
            fail(f"no file {path}")
    layers, tech_vias, ohms = read_kit(arguments.tech_lef, arguments.rc)
    text = Path(arguments.def_file).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if scale != 1000:
        fail(f"{arguments.def_file}: {scale} database units a micron, where 1000 are read")
    parts = sections(text)
    vias = dict(tech_vias)
    vias.update(read_def_vias(parts["VIAS"], layers))
    components = read_components(parts["COMPONENTS"])
    macros = read_macros(arguments.lef + [lef for _, lef, _ in arguments.partition])
    partitions = {}
    for master, _, run in arguments.partition:
        if master not in macros:
            fail(f"no abstract of {master}")
        for name, place in components.items():
            if place[0] == master:
                partitions[name] = (master, Path(run))
    if not partitions:
        fail("no partition instance in the DEF")

    report = {"volts": arguments.volts, "share_of": arguments.share_of, "nets": {}}
    faults = []
    for net in arguments.nets:
        grid = Grid(layers, ohms)
        boxes, placements = read_special(parts["SPECIALNETS"], net, vias)
        for box in boxes:
            grid.add_shape(box, "wire")
        for name, (master, _) in partitions.items():
            for box in macros[master]["pins"].get(net, []):
                if box[0] == arguments.pin_layer:
                    grid.add_shape(transform_box(box, components[name], macros[master]["size"]), "pin:" + name)
        bumps = read_bumps(parts["PINS"], net)
        if not bumps:
            fail(f"net {net} has no bump")
        clusters = {}
        cuts = []
        for name, x, y in placements:
            cuts.extend(place_via(grid, name, vias[name], x, y, layers, clusters))
        grid.join_overlaps()
        unplaced = 0
        cut_count = 0
        for bottom, top, cut_layer, x, y, count in cuts:
            cut_count += count
            if not grid.add_cut(bottom, top, x, y, count, cut_layer):
                unplaced += 1
        if unplaced:
            faults.append(f"{net}: {unplaced} via cuts meet no metal")

        # Sources: every node of the top layer's shapes under a bump.
        sources = []
        for layer, x0, y0, x1, y1 in bumps:
            for number in grid.containing(layer, (x0 + x1) // 2, (y0 + y1) // 2):
                _, sx0, sy0, sx1, sy1 = grid.shapes[number]
                for x, y in ((max(x0, sx0), (y0 + y1) // 2), (min(x1, sx1), (y0 + y1) // 2),
                             ((x0 + x1) // 2, max(y0, sy0)), ((x0 + x1) // 2, min(y1, sy1))):
                    grid.node(number, x, y)
        for layer, x0, y0, x1, y1 in bumps:
            for number in grid.containing(layer, (x0 + x1) // 2, (y0 + y1) // 2):
                _, sx0, sy0, sx1, sy1 = grid.shapes[number]
                horizontal = sx1 - sx0 >= sy1 - sy0
                for along, node in grid.points[number].items():
                    low, high = (x0, x1) if horizontal else (y0, y1)
                    if low <= along <= high:
                        sources.append(node)
        if not sources:
            fail(f"net {net}: no grid node lies under a bump")

        # Loads
        loads = []
        owners = []
        top, top_watts = top_loads(arguments.power, components, macros, net, arguments.volts, partitions)
        unfed = 0
        for layer, x, y, amps, name in top:
            node = grid.point(layer, x, y)
            if node is None:
                unfed += 1
                continue
            loads.append((node, amps))
            owners.append("top")
        if unfed:
            faults.append(f"{net}: {unfed} top-level cells meet no {net} rail")
        partition_amps = {}
        own_drop = {}
        check_nodes = {}
        for name, (master, run) in sorted(partitions.items()):
            current_csv = run / "ir" / f"{net}.current.csv"
            voltage_csv = run / "ir" / f"{net}.voltage.csv"
            for path in (current_csv, voltage_csv):
                if not path.is_file():
                    fail(f"no file {path}")
            amps = 0.0
            missed = 0
            for layer, x, y, load in partition_loads(current_csv, components[name], macros[master]["size"],
                                                     arguments.pin_layer):
                node = grid.point(layer, x, y)
                if node is None:
                    missed += 1
                    continue
                loads.append((node, load))
                owners.append(name)
                amps += load
            if missed:
                faults.append(f"{net}: {missed} load points of {name} lie off its {arguments.pin_layer} pins")
            if arguments.like_signoff:
                # As the sign-off check loads a partition: its current shared
                # evenly by its pin shapes, each at the row of the check's node.
                x, y = lumped_point(Path(arguments.like_signoff) / "ir" / f"{net}.voltage.csv", name)
                pins = [number for number, kind in enumerate(grid.kinds) if kind == "pin:" + name]
                while owners and owners[-1] == name:
                    owners.pop()
                    loads.pop()
                check_nodes[name] = grid.point(arguments.pin_layer, x, y)
                for number in pins:
                    _, px0, py0, px1, py1 = grid.shapes[number]
                    point = ((px0 + px1) // 2, min(max(y, py0), py1)) if py1 - py0 > px1 - px0 else \
                        (min(max(x, px0), px1), (py0 + py1) // 2)
                    loads.append((grid.node(number, *point), amps / len(pins)))
                    owners.append(name)
            partition_amps[name] = amps
            own_drop[name] = worst_cell_drop(voltage_csv, net, arguments.volts)
        grid.wires()

        drop, compact, stranded, residual = solve(grid, sources, loads)
        if stranded.any():
            lost = defaultdict(float)
            for (node, amps), owner in zip(loads, owners):
                if stranded[compact[node]]:
                    lost[owner] += amps
            for owner, amps in sorted(lost.items()):
                faults.append(f"{net}: {owner} draws {amps * 1000:.3f} mA through grid that reaches no bump")
            drop[numpy.isnan(drop)] = 0.0
        worst = defaultdict(float)
        for (node, _), owner in zip(loads, owners):
            worst[owner] = max(worst[owner], drop[compact[node]])
        share = {owner: 100 * value / arguments.share_of for owner, value in worst.items()}

        # The largest drop on each layer over each partition, to show where it builds up.
        outlines = {}
        for name, (master, _) in partitions.items():
            outlines[name] = transform_box(("", 0, 0, *macros[master]["size"]), components[name], macros[master]["size"])[1:]
        layer_drop = defaultdict(lambda: defaultdict(float))
        for number, table in grid.points.items():
            layer, x0, y0, x1, y1 = grid.shapes[number]
            horizontal = x1 - x0 >= y1 - y0
            for along, node in table.items():
                x, y = (along, (y0 + y1) // 2) if horizontal else ((x0 + x1) // 2, along)
                for name, (bx0, by0, bx1, by1) in outlines.items():
                    if bx0 <= x <= bx1 and by0 <= y <= by1:
                        value = drop[compact[node]]
                        if value > layer_drop[name][layer]:
                            layer_drop[name][layer] = value
        total_amps = sum(amps for _, amps in loads)
        summary = {
            "shapes": len(grid.shapes), "nodes": int(len(numpy.unique(compact))), "resistors": len(grid.resistors),
            "via_cuts": cut_count, "bumps": len(bumps), "current_a": total_amps,
            "top_cells_w": top_watts, "partition_a": partition_amps, "residual_a": float(residual),
            "worst_mv": {owner: 1000 * value for owner, value in worst.items()},
            "worst_pct": share,
            "own_mv": {name: 1000 * value for name, value in own_drop.items()},
            "layer_mv": {name: {layer: 1000 * value for layer, value in sorted(table.items())}
                         for name, table in sorted(layer_drop.items())},
            "sum_pct": {name: share.get(name, 0.0) + 100 * own_drop[name] / arguments.share_of
                        for name in own_drop},
        }
        report["nets"][net] = summary
        print(f"{net}: {len(bumps)} bumps, {summary['nodes']} nodes, {summary['resistors']} resistors, "
              f"{cut_count} via cuts, {total_amps * 1000:.1f} mA "
              f"(top cells {top_watts * 1000:.1f} mW)")
        print(f"  {'load':12} {'mA':>8} {'top mV':>8} {'top %':>7} {'own mV':>8} {'sum %':>7}")
        for owner in ["top"] + sorted(partitions):
            amps = partition_amps.get(owner, sum(a for (_, a), o in zip(loads, owners) if o == owner))
            own = summary["own_mv"].get(owner)
            print(f"  {owner:12} {amps * 1000:8.2f} {summary['worst_mv'].get(owner, 0):8.2f} "
                  f"{share.get(owner, 0):7.3f} " + (f"{own:8.2f} {summary['sum_pct'][owner]:7.3f}" if own is not None
                                                     else f"{'':8} {'':7}"))
        for name, node in sorted(check_nodes.items()):
            if node is not None:
                value = 1000 * drop[compact[node]]
                summary.setdefault("check_node_mv", {})[name] = value
                print(f"  {name:12} {value:.2f} mV at the node that the sign-off check reports")
        for name, table in summary["layer_mv"].items():
            print(f"  {name:12} largest mV on " + " ".join(f"{layer} {value:.2f}" for layer, value in table.items()))
        top_share = max(share.values())
        if top_share > arguments.top_limit:
            faults.append(f"{net}: the top's drop is {top_share:.3f}% of {arguments.share_of} V, "
                          f"over {arguments.top_limit}%")
        for name, value in summary["sum_pct"].items():
            if value > arguments.total_limit:
                faults.append(f"{net}: {name} with its own drop reads {value:.3f}%, over {arguments.total_limit}%")
        if residual > 1e-9:
            faults.append(f"{net}: the solution leaves {residual:.2e} A unbalanced")

    if arguments.report:
        Path(arguments.report).write_text(json.dumps(report, indent=1) + "\n")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"\ngrid drop: {'PASS' if not faults else f'FAIL ({len(faults)} faults)'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
