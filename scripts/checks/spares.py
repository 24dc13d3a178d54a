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


def kind_of(master):
    for kind, pattern in KINDS:
        if pattern.match(master):
            return kind
    return "other"


def cluster_of(name):
    return name.rsplit("_", 1)[0]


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
    spare_flops = sorted((name for name, master in spares.items() if kind_of(master) == "flop"),
                         key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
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
        "worst": worst[0], "clock_lines": clock_lines, "faults": faults, "unknown": sorted(unknown),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pattern", default="spare_*")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--share", type=float, default=2.0, help="smallest spare share in percent")
    parser.add_argument("--reach", type=float, default=25.0, help="largest flop to spare flop distance in um")
    parser.add_argument("defs", nargs="+")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
    except (CheckError, OSError, ValueError) as error:
        print(f"spares: ERROR {error}")
        print("spares: FAIL (the check could not run)")
        sys.exit(1)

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
