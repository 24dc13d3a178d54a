import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

# A metal-only respin may change these layers: V1 and the vias above it, M2
# and the metals above it, with their drawing, pin and label datatypes.
UPPER_VIA = re.compile(r"^V([1-9]\d*)$")
UPPER_METAL = re.compile(r"^M([2-9]|\d{2,})$")
UPPER_PURPOSES = {"", "drawing", "pin", "label"}


class CheckError(Exception):
    pass


# LAYER NAMES
def kit_names(lyp, lyt):
    """Every layer/datatype that the kit's layer properties or the LEF/DEF
    layer map of its technology names, the properties first."""
    names = {}
    try:
        tree = ElementTree.parse(lyp)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"layer properties {lyp}: {error}")
    for entry in tree.iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", (entry.findtext("name") or "").strip())
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)

    try:
        tree = ElementTree.parse(lyt)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"technology {lyt}: {error}")
    for layer_map in tree.iter("layer-map"):
        for name, number, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", layer_map.text or ""):
            names.setdefault((int(number), int(datatype)), name)

    if not names:
        raise CheckError(f"no layer names in {lyp} or {lyt}")
    return names


def may_change(name):
    fields = re.split(r"[\s.]+", name.strip(), maxsplit=1) + [""]
    layer, purpose = fields[0], fields[1]
    upper = UPPER_VIA.match(layer) or UPPER_METAL.match(layer)
    return bool(upper) and purpose.lower() in UPPER_PURPOSES


# LAYOUTS
def read_layout(path):
    if not Path(path).is_file():
        raise CheckError(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"{path} is unreadable: {error}")
    if layout.cells() == 0:
        raise CheckError(f"{path} holds no cell")
    return layout


def top_cell(layout, path, name):
    tops = [cell.name for cell in layout.top_cells()]
    if name not in tops:
        raise CheckError(f"top cell {name} not found in {path} (top cells: {' '.join(tops) or 'none'})")
    if len(tops) > 1:
        raise CheckError(f"{path} has other top cells beside {name}: {' '.join(sorted(set(tops) - {name}))}")
    return layout.top_cell()


def texts(layout, cell, layer):
    """Labels of a layer, flattened, as text and position."""
    found = Counter()
    if layer is None or not any(True for each in layout.each_cell()
                                for _ in each.shapes(layer).each(db.Shapes.STexts)):
        return found
    shapes = cell.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


# COMPARISON
def compare_level(level, paths, names, threads):
    """Prints the level's table and returns its faults."""
    layouts = [read_layout(path) for path in paths]
    tops = [top_cell(layout, path, level) for layout, path in zip(layouts, paths)]
    if layouts[0].dbu != layouts[1].dbu:
        raise CheckError(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu} um")
    dbu = layouts[0].dbu
    boxes = [top.dbbox() for top in tops]
    if tops[0].name != tops[1].name or boxes[0] != boxes[1]:
        raise CheckError(f"top cells differ: {tops[0].name} {boxes[0]} and {tops[1].name} {boxes[1]}")
    print(f"top cell {level}, {boxes[0].width():.3f} x {boxes[0].height():.3f} um, box {boxes[0]}")

    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    unnamed = [f"{number}/{datatype}" for number, datatype in keys if (number, datatype) not in names]
    if unnamed:
        raise CheckError(f"no name in the layer map for {' '.join(unnamed)}")

    store = db.DeepShapeStore()
    store.threads = threads
    faults = []
    print(f"{'layer':8} {'name':20} {'in':5} {'differing':>9} {'area um2':>12} {'labels':>6}  respin")
    for number, datatype in keys:
        layers = [layout.find_layer(number, datatype) for layout in layouts]
        regions = [db.Region(top.begin_shapes_rec(layer), store) if layer is not None else db.Region()
                   for top, layer in zip(tops, layers)]
        difference = regions[0] ^ regions[1]
        count = difference.count()
        area = difference.area() * dbu * dbu
        labels = texts(layouts[0], tops[0], layers[0])
        labels.subtract(texts(layouts[1], tops[1], layers[1]))
        label_count = sum(abs(value) for value in labels.values())

        name = names[(number, datatype)]
        present = "both" if None not in layers else ("A0" if layers[0] is not None else "A1")
        allowed = may_change(name)
        print(f"{number:>3}/{datatype:<4} {name:20} {present:5} {count:9} {area:12.4f} {label_count:6}  "
              f"{'may change' if allowed else 'frozen'}")
        if (count or label_count) and not allowed:
            faults.append(f"{count} shapes ({area:.4f} um2) and {label_count} labels differ on "
                          f"{name} {number}/{datatype}, below V1")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyp", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology")
    parser.add_argument("--name", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="name of a layer that the kit does not name")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("TOP", "A0", "A1"))
    parser.add_argument("--steppings", nargs=2, default=["A0", "A1"], metavar=("BEFORE", "AFTER"),
                        help="names of the two steppings in the report")
    arguments = parser.parse_args()

    try:
        names = kit_names(arguments.lyp, arguments.lyt)
        for entry in arguments.name:
            match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", entry)
            if not match:
                raise CheckError(f"unparsed --name {entry}")
            names.setdefault((int(match.group(1)), int(match.group(2))), match.group(3))
    except CheckError as error:
        print(f"layer XOR: ERROR {error}")
        print("layer XOR: FAIL (the check could not run)")
        sys.exit(1)

    # A level that can't be compared fails alone, and the others still run.
    failed = []
    for level, first, second in arguments.level:
        print(f"\n{level}: {arguments.steppings[0]} {first}, {arguments.steppings[1]} {second}")
        start = time.monotonic()
        try:
            faults = compare_level(level, (first, second), names, arguments.threads)
        except (CheckError, RuntimeError) as error:
            faults = [f"could not compare: {error}"]
        for fault in faults:
            print(f"FAIL {level}: {fault}")
        print(f"{level}: {'FAIL' if faults else 'PASS'} in {time.monotonic() - start:.0f} s")
        if faults:
            failed.append(level)

    print(f"\nlayer XOR: {'PASS' if not failed else 'FAIL (' + ' '.join(failed) + ')'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
