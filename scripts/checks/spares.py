import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_data import (CheckError, center, component_box, connections, is_flop,  # noqa: E402
                         is_physical, read_def, read_lef)

# Spare masters by kind. The kit has no 2:1 mux, so a spare mux is an AO22
# with one of the cluster's inverters on its select.
KINDS = [
    ("inverter", re.compile(r"^INV")),
    ("nand2", re.compile(r"^NAND2")),
    ("nor2", re.compile(r"^NOR2")),
    ("xor2", re.compile(r"^XOR2")),
    ("aoi", re.compile(r"^AOI")),
    ("mux", re.compile(r"^AO22")),
    ("flop", re.compile(r"^SDF")),
]
TIE = re.compile(r"^TIE")
CLOCK_PASS = re.compile(r"^(BUF|HB|CKINV|INV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE_BUFFER = re.compile(r"^(BUF|HB)")


def kind_of(master):
    for kind, pattern in KINDS:
        if pattern.match(master):
            return kind
    return "other"


def cluster_of(name):
    return name.rsplit("_", 1)[0]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def driver(design, masters, net):
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            if design["pins"].get(pin, {}).get("direction") == "INPUT":
                return instance, pin
            continue
        master = design["components"][instance][0]
        if master in masters and masters[master]["pins"].get(pin) == "OUTPUT":
            return instance, pin
    return None


def clock_root(design, masters, by_pin, flop):
    """Follows a flop's clock back through buffers to the port that drives it."""
    net = by_pin.get((flop, "CLK"))
    if net is None:
        return None, "CLK unconnected"
    first = net
    inversions = 0
    for _ in range(64):
        source = driver(design, masters, net)
        if source is None:
            return first, f"net {net} has no driver"
        instance, pin = source
        if instance == "PIN":
            return first, f"port {pin}" if inversions % 2 == 0 else f"inverted port {pin}"
        master = design["components"][instance][0]
        if CLOCK_GATE.match(master):
            return first, f"gated by {instance}"
        if not CLOCK_PASS.match(master):
            return first, f"driven by {master} {instance}"
        if "INV" in master:
            inversions += 1
        inputs = [name for name, direction in masters[master]["pins"].items() if direction == "INPUT"]
        if len(inputs) != 1:
            return first, f"driven by {master} {instance}"
        net = by_pin.get((instance, inputs[0]))
        if net is None:
            return first, f"{instance} has no input net"
    return first, "clock path too deep"


def stitched(design, masters, by_pin, flop):
    scan_input = by_pin.get((flop, "SI"))
    scan_output = by_pin.get((flop, "QN"))
    if scan_input is None or scan_output is None:
        return False
    source = driver(design, masters, scan_input)
    if source is None or (source[0] != "PIN" and TIE.match(design["components"][source[0]][0])):
        return False
    return len(design["nets"].get(scan_output, [])) > 1


def check_level(path, masters, arguments):
    design = read_def(path)
    by_pin = connections(design)
    faults = []

    instances = 0
    spares = {}
    ties = 0
    unknown = set()
    for name, component in design["components"].items():
        master = component[0]
        if is_physical(master):
            continue
        if master not in masters:
            unknown.add(master)
        instances += 1
        if fnmatch.fnmatchcase(name, arguments.pattern):
            if TIE.match(master):
                ties += 1
            else:
                spares[name] = master

    counts = {kind: 0 for kind, _ in KINDS}
    counts["other"] = 0
    clusters = {}
    for name, master in spares.items():
        kind = kind_of(master)
        counts[kind] += 1
        clusters.setdefault(cluster_of(name), []).append(kind)
    share = 100.0 * len(spares) / instances if instances else 0.0

    if not spares:
        faults.append(f"no instance matches {arguments.pattern}")
    for kind, _ in KINDS:
        if not counts[kind]:
            faults.append(f"no spare {kind}")
    if counts["inverter"] < counts["mux"]:
        faults.append(f"{counts['mux']} spare muxes but only {counts['inverter']} inverters for their selects")
    if share < arguments.share:
        faults.append(f"spares are {share:.2f}% of {instances} instances, under {arguments.share:g}%")
    short = [cluster for cluster, kinds in clusters.items()
             if any(kind not in kinds for kind, _ in KINDS) or kinds.count("inverter") < kinds.count("mux")]
    if short:
        faults.append(f"{len(short)} clusters lack a kind or a select inverter: {' '.join(sorted(short)[:5])}")

    # Spare flops: clock and chain
    spare_flops = sorted((name for name, master in spares.items() if kind_of(master) == "flop"), key=natural)
    clock_lines = []
    for flop in spare_flops:
        net, root = clock_root(design, masters, by_pin, flop)
        chained = stitched(design, masters, by_pin, flop)
        clock_lines.append(f"  {flop:24} clock net {net or '-':28} {root:24} "
                           f"{'stitched' if chained else 'NOT STITCHED'}")
        if root != f"port {arguments.clock}":
            faults.append(f"spare flop {flop} is {root}, not on port {arguments.clock}")
        if not chained:
            faults.append(f"spare flop {flop} is not in a scan chain")

    # Distance to the nearest spare flop
    spare_points = [center(component_box(design, flop, masters)) for flop in spare_flops]
    worst = (0.0, None)
    far = 0
    flops = 0
    for name, component in design["components"].items():
        if not is_flop(component[0]):
            continue
        flops += 1
        if not spare_points:
            continue
        point = center(component_box(design, name, masters))
        distance = min(math.dist(point, spare) for spare in spare_points)
        if distance > arguments.reach:
            far += 1
        if distance > worst[0]:
            worst = (distance, name)
    if far:
        faults.append(f"{far} of {flops} flops lie over {arguments.reach:g} um from a spare flop "
                      f"(worst {worst[0]:.1f} um, {worst[1]})")

    return {
        "level": design["name"], "instances": instances, "spares": len(spares), "ties": ties,
        "share": share, "counts": counts, "clusters": len(clusters), "flops": flops,
        "worst": worst[0], "worst_flop": worst[1], "clock_lines": clock_lines, "faults": faults,
        "unknown": sorted(unknown), "design": design, "by_pin": by_pin, "spare_masters": spares,
        "spare_flops": spare_flops,
    }


# SPARES IN USE
# A spare is used when an input has left its cluster's tie net or an output
# drives a load. The clock, scan enable and scan input of a spare flop are
# not tied, and its output reaches the chain through buffers and inverters.
# Repair buffers the tie nets of clusters that placement spread out, so a
# tie net counts through buffers.
SCAN_PINS = {"CLK", "SE", "SI"}


def spare_pins(design, masters, by_pin, name):
    """Net of each signal input of a spare, and the loads of each output."""
    master = design["components"][name][0]
    inputs = {}
    loads = {}
    for pin, direction in masters[master]["pins"].items():
        net = by_pin.get((name, pin))
        if direction == "INPUT":
            inputs[pin] = net
        elif direction == "OUTPUT":
            loads[pin] = sorted(term for term in design["nets"].get(net, []) if term != (name, pin)) if net else []
    return inputs, loads


def loads_past_chain(design, masters, by_pin, terms, spares, depth=0):
    """Loads that are not a scan input, a port or a buffer or inverter that
    leads on to one."""
    found = []
    for instance, pin in terms:
        if instance == "PIN":
            continue
        master = design["components"][instance][0]
        if pin == "SI" and is_flop(master):
            continue
        directions = masters[master]["pins"]
        inputs = [name for name, direction in directions.items() if direction == "INPUT"]
        outputs = [name for name, direction in directions.items() if direction == "OUTPUT"]
        if instance in spares or not CLOCK_PASS.match(master) or len(inputs) != 1 or len(outputs) != 1 \
                or depth >= 16:
            found.append((instance, pin))
            continue
        net = by_pin.get((instance, outputs[0]))
        onward = [term for term in design["nets"].get(net, []) if term != (instance, outputs[0])]
        found += loads_past_chain(design, masters, by_pin, onward, spares, depth + 1)
    return found


def tied(design, masters, by_pin, net, tie):
    """Whether the net is the tie net, or reaches it through buffers that
    repair put in for fanout."""
    for _ in range(16):
        if net == tie:
            return True
        source = driver(design, masters, net)
        if source is None or source[0] == "PIN":
            return False
        master = design["components"][source[0]][0]
        inputs = [pin for pin, direction in masters[master]["pins"].items() if direction == "INPUT"]
        if not TIE_BUFFER.match(master) or len(inputs) != 1:
            return False
        net = by_pin.get((source[0], inputs[0]))
    return False


def usage(design, masters, by_pin, name, spares):
    kind = kind_of(spares[name])
    tie = f"{cluster_of(name)}_low"
    inputs, loads = spare_pins(design, masters, by_pin, name)
    reasons = []
    for pin, net in inputs.items():
        if not (kind == "flop" and pin in SCAN_PINS) and not tied(design, masters, by_pin, net, tie):
            reasons.append(f"{pin} on {net or 'no net'}")
    for pin, terms in loads.items():
        if kind == "flop":
            terms = loads_past_chain(design, masters, by_pin, terms, spares)
        if terms:
            named = " ".join(f"{instance}/{load}" for instance, load in terms[:3])
            reasons.append(f"{pin} drives {len(terms)} loads ({named}{' ...' if len(terms) > 3 else ''})")
    return reasons


def changes(before, after, masters, name):
    """Pins of a spare whose net or loads differ between two steppings."""
    inputs_before, loads_before = spare_pins(before["design"], masters, before["by_pin"], name)
    inputs_after, loads_after = spare_pins(after["design"], masters, after["by_pin"], name)
    found = []
    for pin in sorted(set(inputs_before) | set(inputs_after)):
        if inputs_before.get(pin) != inputs_after.get(pin):
            found.append(f"{pin} {inputs_before.get(pin)} to {inputs_after.get(pin)}")
    for pin in sorted(set(loads_before) | set(loads_after)):
        if loads_before.get(pin) != loads_after.get(pin):
            found.append(f"{pin} loads {len(loads_before.get(pin, []))} to {len(loads_after.get(pin, []))}")
    return found


def near(result, masters, pattern, used, radii):
    """Unused spares by kind within each radius of the centre of the cells
    that match the pattern."""
    design = result["design"]
    cells = [name for name in design["components"] if fnmatch.fnmatchcase(name, pattern)]
    if not cells:
        raise CheckError(f"no instance matches {pattern}")
    points = [center(component_box(design, name, masters)) for name in cells]
    middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    rows = []
    for radius in radii:
        counts = {kind: 0 for kind, _ in KINDS}
        for name, master in result["spare_masters"].items():
            if name in used or kind_of(master) not in counts:
                continue
            if math.dist(middle, center(component_box(design, name, masters))) <= radius:
                counts[kind_of(master)] += 1
        rows.append((radius, counts))
    return len(cells), middle, rows


def farthest(result, masters, spare_flops):
    design = result["design"]
    points = [center(component_box(design, flop, masters)) for flop in spare_flops]
    worst = (0.0, None)
    for name, component in design["components"].items():
        if not points or not is_flop(component[0]):
            continue
        point = center(component_box(design, name, masters))
        distance = min(math.dist(point, spare) for spare in points)
        if distance > worst[0]:
            worst = (distance, name)
    return worst


def chain_only(before, after, masters, name, pin):
    """Whether an output of a spare flop drives the scan chain alone, before
    and after the change."""
    for result in (before, after):
        _, loads = spare_pins(result["design"], masters, result["by_pin"], name)
        if pin not in loads or loads_past_chain(result["design"], masters, result["by_pin"], loads[pin],
                                                result["spare_masters"]):
            return False
    return True


def compare_steppings(before, after, masters, used):
    faults = []
    for name in before["spare_masters"]:
        if name not in after["spare_masters"]:
            faults.append(f"spare {name} of A0 is gone")
            continue
        old, new = before["design"]["components"][name], after["design"]["components"][name]
        if old[:4] != new[:4]:
            faults.append(f"spare {name} moved or changed cell: {old[0]} at {old[1:3]} to {new[0]} at {new[1:3]}")
        rewired = changes(before, after, masters, name)
        # A spare flop whose scan input moved, or whose output moved from one
        # scan input to another, has been restitched, not used: it stays in
        # a chain with its data, clock and scan enable free for a later
        # change.
        if kind_of(after["spare_masters"][name]) == "flop":
            rewired = [change for change in rewired if not change.startswith("SI ")
                       and not chain_only(before, after, masters, name, change.split()[0])]
        if rewired and name not in used:
            faults.append(f"spare {name} is rewired but not listed as used: {'; '.join(rewired)}")
    extra = sorted(set(after["spare_masters"]) - set(before["spare_masters"]), key=natural)
    if extra:
        faults.append(f"{len(extra)} spares that A0 does not have: {' '.join(extra[:5])}")
    return faults


def report(arguments, masters):
    kinds = [kind for kind, _ in KINDS]
    if arguments.a1 and len(arguments.a1) != len(arguments.defs):
        print(f"spare report: ERROR {len(arguments.defs)} A0 DEFs but {len(arguments.a1)} A1 DEFs")
        print("spare report: FAIL (the report could not run)")
        sys.exit(1)
    before_name, after_name = arguments.steppings
    steppings = [(before_name, path, None) for path in arguments.defs]
    steppings += [(after_name, path, index) for index, path in enumerate(arguments.a1 or [])]
    anchors = {}
    for entry in arguments.near:
        level, _, pattern = entry.partition("=")
        anchors.setdefault(level, []).append(pattern)

    entries = []
    for stepping, path, reference in steppings:
        entry = {"stepping": stepping, "path": path, "faults": [], "used": {}, "lines": []}
        entries.append(entry)
        try:
            result = check_level(path, masters, arguments)
        except (CheckError, OSError, KeyError, ValueError) as error:
            entry["level"] = Path(path).parent.name
            entry["faults"].append(f"could not run: {error}")
            continue
        entry.update(result=result, level=result["level"])
        entry["faults"] += result["faults"]
        spares = result["spare_masters"]
        lines = entry["lines"]
        try:
            for name in sorted(spares, key=natural):
                reasons = usage(result["design"], masters, result["by_pin"], name, spares)
                if reasons:
                    entry["used"][name] = reasons

            # Every spare that A1 rewired must be among those counted as used.
            if reference is not None:
                before = entries[reference]
                if "result" not in before:
                    entry["faults"].append(f"no A0 reference, {before['path']} was not read")
                elif before["level"] != entry["level"]:
                    entry["faults"].append(f"design {entry['level']} is paired with A0 {before['level']}")
                else:
                    entry["faults"] += compare_steppings(before["result"], result, masters, entry["used"])

            # A respin must leave the share of unused spares at the bar.
            if reference is not None:
                unused = 100.0 * (result["spares"] - len(entry["used"])) / result["instances"]
                if unused < arguments.share:
                    entry["faults"].append(f"unused spares are {unused:.2f}% of {result['instances']} instances, "
                                           f"under {arguments.share:g}%")

            lines.append(f"spares used: {len(entry['used'])}")
            for name, reasons in entry["used"].items():
                x, y = center(component_box(result["design"], name, masters))
                lines.append(f"  {name:16} {kind_of(spares[name]):9} {spares[name]:22} "
                             f"({x:8.3f}, {y:8.3f}) {'; '.join(reasons)}")

            free_flops = [flop for flop in result["spare_flops"] if flop not in entry["used"]]
            distance, flop = farthest(result, masters, free_flops)
            lines.append(f"farthest flop from a spare flop: {result['worst']:.1f} um ({result['worst_flop']}), "
                         f"from an unused one: {distance:.1f} um ({flop})")

            for pattern in anchors.get(entry["level"], []):
                cells, middle, rows = near(result, masters, pattern, entry["used"], arguments.radius)
                lines.append(f"unused spares near {pattern} ({cells} cells, centre {middle[0]:.1f}, "
                             f"{middle[1]:.1f} um):")
                lines.append(f"  {'within':>8} " + " ".join(f"{kind:>8}" for kind in kinds) + f" {'total':>6}")
                for radius, counts in rows:
                    lines.append(f"  {radius:5g} um " + " ".join(f"{counts[kind]:8}" for kind in kinds)
                                 + f" {sum(counts.values()):6}")
        except (CheckError, KeyError, ValueError) as error:
            entry["faults"].append(f"could not run: {error}")

    # SUMMARY
    print(f"{'level':12} {'step':4} {'instances':>9} {'2% of':>5} {'spares':>6} {'share %':>7} "
          + " ".join(f"{kind:>8}" for kind in kinds) + f" {'used':>4} {'unused %':>8} {'worst um':>8}")
    for entry in entries:
        if "result" not in entry:
            print(f"{entry['level']:12} {entry['stepping']:4} {'(not read)':>9}")
            continue
        result = entry["result"]
        unused = 100.0 * (result["spares"] - len(entry["used"])) / result["instances"]
        print(f"{entry['level']:12} {entry['stepping']:4} {result['instances']:9} "
              f"{math.ceil(arguments.share / 100 * result['instances']):5} {result['spares']:6} "
              f"{result['share']:7.2f} " + " ".join(f"{result['counts'][kind]:8}" for kind in kinds)
              + f" {len(entry['used']):4} {unused:8.2f} {result['worst']:8.1f}")

    for entry in entries:
        print(f"\n{entry['level']} {entry['stepping']} ({entry['path']})")
        for line in entry["lines"]:
            print(f"  {line}")
        for fault in entry["faults"]:
            print(f"FAIL {entry['level']} {entry['stepping']}: {fault}")

    missing = sorted(set(anchors) - {entry["level"] for entry in entries})
    for level in missing:
        print(f"FAIL {level}: no DEF of this level for --near {' '.join(anchors[level])}")

    faults = sum(len(entry["faults"]) for entry in entries) + len(missing)
    print(f"\nspare report: {'PASS' if not faults else f'FAIL ({faults} faults)'}")
    sys.exit(1 if faults else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pattern", default="spare_*")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--share", type=float, default=2.0, help="smallest spare share in percent")
    parser.add_argument("--reach", type=float, default=25.0, help="largest flop to spare flop distance in um")
    parser.add_argument("--report", action="store_true", help="report the spares of each stepping")
    parser.add_argument("--a1", nargs="+", help="A1 DEFs, in the order of the A0 DEFs")
    parser.add_argument("--steppings", nargs=2, default=["A0", "A1"], metavar=("BEFORE", "AFTER"),
                        help="names of the two steppings in the report")
    parser.add_argument("--near", action="append", default=[], metavar="LEVEL=PATTERN",
                        help="count unused spares around the cells of a level that match the pattern")
    parser.add_argument("--radius", type=float, nargs="+", default=[25.0, 50.0])
    parser.add_argument("defs", nargs="+")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
    except (CheckError, OSError, ValueError) as error:
        print(f"spares: ERROR {error}")
        print("spares: FAIL (the check could not run)")
        sys.exit(1)

    if arguments.report or arguments.a1:
        report(arguments, masters)

    # A level that can't be read fails alone, and the others are still reported.
    results = []
    for path in arguments.defs:
        try:
            results.append(check_level(path, masters, arguments))
        except (CheckError, OSError, KeyError, ValueError) as error:
            results.append({"level": Path(path).parent.name, "failed": True, "clock_lines": [],
                            "faults": [f"could not run: {error}"]})

    kinds = [kind for kind, _ in KINDS] + ["other"]
    print(f"{'level':12} {'instances':>9} {'spares':>6} {'share %':>7} "
          + " ".join(f"{kind:>8}" for kind in kinds)
          + f" {'clusters':>8} {'flops':>6} {'worst um':>8}")
    for result in results:
        if result.get("failed"):
            print(f"{result['level']:12} {'(not read)':>9}")
            continue
        print(f"{result['level']:12} {result['instances']:9} {result['spares']:6} {result['share']:7.2f} "
              + " ".join(f"{result['counts'][kind]:8}" for kind in kinds)
              + f" {result['clusters']:8} {result['flops']:6} {result['worst']:8.1f}")

    for result, path in zip(results, arguments.defs):
        if not result.get("failed"):
            print(f"\n{result['level']} ({path}), spare flops:")
            print("\n".join(result["clock_lines"]) or "  none")
            if result["unknown"]:
                print(f"  note: counted without a LEF: {' '.join(result['unknown'])}")
        for fault in result["faults"]:
            print(f"FAIL {result['level']}: {fault}")

    faults = sum(len(result["faults"]) for result in results)
    print(f"\nspares: {'PASS' if not faults else f'FAIL ({faults} faults)'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
