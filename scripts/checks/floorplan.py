import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_data import (CheckError, component_box, die_box, is_physical, microns,  # noqa: E402
                         read_def, read_lef)


# UTILIZATION
# Cells and macros over the box that the rows and macros span, as the
# floorplan sized it.
def utilization(design, masters):
    if not design["rows"]:
        raise CheckError(f"{design['path']}: no ROW lines")
    area = 0.0
    for name, component in design["components"].items():
        master = component[0]
        if is_physical(master):
            continue
        if master not in masters:
            raise CheckError(f"{design['path']}: no LEF for {master} of {name}")
        width, height = masters[master]["size"]
        area += width * height
    # Rows stop at the macros, which stand against the core's edges.
    boxes = []
    for row in design["rows"]:
        site_width, site_height = masters[row["site"]]["size"]
        left, bottom = microns(design, row["x"]), microns(design, row["y"])
        boxes.append((left, bottom, left + row["columns"] * site_width, bottom + row["lines"] * site_height))
    for name, component in design["components"].items():
        if masters[component[0]]["class"] == "BLOCK" and component[1] is not None:
            boxes.append(component_box(design, name, masters))
    width = max(box[2] for box in boxes) - min(box[0] for box in boxes)
    height = max(box[3] for box in boxes) - min(box[1] for box in boxes)
    return 100.0 * area / (width * height), width, height


# CHANNELS
def partition_boxes(top, outlines):
    boxes = {}
    for name, (master, x, y, orient, _) in top["components"].items():
        if master not in outlines:
            continue
        if x is None:
            raise CheckError(f"{top['path']}: partition {name} is not placed")
        width, height = outlines[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = microns(top, x), microns(top, y)
        boxes[name] = (left, bottom, left + width, bottom + height)
    return boxes


def overlaps(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def channels(boxes):
    """Gaps between facing partitions with no third partition between them."""
    found = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                shared = overlaps(a[other], a[other + 2], b[other], b[other + 2])
                if shared <= 0:
                    continue
                low, high = (a, b) if a[axis] < b[axis] else (b, a)
                gap = high[axis] - low[axis + 2]
                if gap < 0:
                    continue
                start = max(a[other], b[other])
                region = [0.0] * 4
                region[axis], region[axis + 2] = low[axis + 2], high[axis]
                region[other], region[other + 2] = start, start + shared
                blocked = any(
                    overlaps(box[0], box[2], region[0], region[2]) > 0
                    and overlaps(box[1], box[3], region[1], region[3]) > 0
                    for name, box in boxes.items() if name not in (first, second))
                if not blocked:
                    direction = "vertical" if axis == 0 else "horizontal"
                    found.append((first, second, direction, gap, shared))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--start", nargs="+", required=True, help="each partition's floorplan DEF")
    parser.add_argument("--current", nargs="*", default=[], help="each partition's latest placed or routed DEF")
    parser.add_argument("--top", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--target", type=float, default=53.0)
    parser.add_argument("--partition-target", action="append", default=[], metavar="NAME=PERCENT",
                        help="a partition's own start utilization, where a stepping's plan gives one")
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--max-channel", type=float, default=12.0)
    arguments = parser.parse_args()

    faults = []
    targets = {}
    for entry in arguments.partition_target:
        name, _, value = entry.partition("=")
        targets[name] = float(value)
    try:
        masters = read_lef(arguments.lef)
    except (CheckError, OSError, ValueError) as error:
        print(f"floorplan: ERROR {error}")
        print("floorplan: FAIL (the check could not run)")
        sys.exit(1)

    # Partitions
    outlines = {}
    latest = {}
    for path in arguments.current:
        try:
            design = read_def(path, nets=False)
            latest[design["name"]] = (path, utilization(design, masters)[0])
        except (CheckError, OSError, KeyError, ValueError) as error:
            faults.append(f"could not read {path}: {error}")
    print(f"{'partition':12} {'core um':>15} {'start %':>8} {'latest %':>9}  latest stage")
    for path in arguments.start:
        try:
            design = read_def(path, nets=False)
            share, width, height = utilization(design, masters)
        except (CheckError, OSError, KeyError, ValueError) as error:
            faults.append(f"could not read {path}: {error}")
            continue
        left, bottom, right, top = die_box(design)
        outlines[design["name"]] = (right - left, top - bottom)
        later_path, later = latest.get(design["name"], ("-", float("nan")))
        print(f"{design['name']:12} {width:7.1f} x {height:5.1f} {share:8.2f} {later:9.2f}  {later_path}")
        target = targets.pop(design["name"], arguments.target)
        if abs(share - target) > arguments.tolerance:
            faults.append(f"{design['name']} starts at {share:.2f}% utilization, "
                          f"target {target:g}% within {arguments.tolerance:g}")

    for name in sorted(targets):
        faults.append(f"a target is given for {name}, whose floorplan is not among --start")

    # Channels of the top
    try:
        top = read_def(arguments.top, nets=False)
        boxes = partition_boxes(top, outlines)
        missing = sorted(set(outlines) - {top["components"][name][0] for name in boxes})
        if missing:
            raise CheckError(f"{arguments.top} places no instance of {' '.join(missing)}")
        found = channels(boxes)
        print(f"\n{'channel':32} {'direction':>10} {'width um':>9} {'length um':>10}")
        for first, second, direction, gap, shared in found:
            print(f"{first + ' / ' + second:32} {direction:>10} {gap:9.2f} {shared:10.1f}")
            if gap > arguments.max_channel:
                faults.append(f"channel {first} / {second} is {gap:.2f} um wide, "
                              f"over {arguments.max_channel:g} um")
        if not found:
            faults.append("no channel between partitions found")
    except (CheckError, OSError, KeyError, ValueError) as error:
        faults.append(f"channels: could not run: {error}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"\nfloorplan: {'PASS' if not faults else f'FAIL ({len(faults)} faults)'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
