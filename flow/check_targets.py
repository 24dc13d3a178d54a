import argparse
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

# Targets of the plan. The flow's settings must hold the same values, and the
# placed design must meet them.
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
SCAN_CHAINS = 6
CHAIN_LENGTH = 730
BOTTOM_LAYER = "M2"
TOP_LAYER = {"partition": "M5", "top": "M7"}
PIN_FACING = {"N": "west", "FN": "east", "S": "east", "FS": "west"}
NOTCH_WIDTH = 1 / 4
NOTCH_HEIGHT = 1 / 3
NOTCH_TOLERANCE = 0.05


class Findings:
    def __init__(self):
        self.faults = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.faults += 1


# SETTINGS
# The settings are Tcl; tclsh reads them and prints each variable on a line.
def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {![array exists $name] && $name ni {argv argv0 argc env tcl_interactive"
        " tcl_version tcl_patchLevel tcl_library tcl_pkgPath auto_path errorInfo errorCode}} {\n"
        "    puts \"$name\\x1f[string map {\\n { }} [set $name]]\"\n"
        "  }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, value = line.split("\x1f", 1)
        settings[name] = value
    return settings


def tcl_list(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 1
            start = index + 1
            while depth:
                index += 1
                depth += {"{": 1, "}": -1}.get(text[index], 0)
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


# LEF AND DEF
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "wires": []}
    section = None
    statement = ""
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            design["units"] = float(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            points = [float(value) for value in re.findall(r"-?\d+", stripped)]
            design["die"] = points
        elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) \d+", stripped):
            section = stripped.split()[0]
        elif stripped.startswith("END "):
            section = None
        elif section:
            statement += " " + stripped
            if stripped.endswith(";"):
                parse_statement(design, section, statement.strip())
                statement = ""
    scale = design["units"]
    design["die"] = [value / scale for value in design["die"]]
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS":
        name, master = text.split()[1:3]
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        x, y, orient = match.groups() if match else (0, 0, "N")
        design["components"][name] = (master, float(x), float(y), orient)
    elif section == "PINS":
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        special = "+ SPECIAL" in text or re.search(r"\+ USE (POWER|GROUND)", text) is not None
        if place and not special:
            design["pins"][name] = (layer.group(1) if layer else None, float(place.group(1)), float(place.group(2)))
    elif section == "NETS":
        name = text.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        # A via leaves one point on its lower layer; a wire has two or more
        # points or a patch.
        for element in re.split(r"\b(?:ROUTED|NEW) ", text)[1:]:
            layer = element.split()[0]
            points = len(re.findall(r"\( -?\d+ -?\d+(?: -?\d+)? \)", element.split("RECT")[0]))
            if points > 1 or "RECT" in element:
                design["wires"].append((name, layer))


# CHECKS
def check_settings(settings, kind, target, findings):
    if kind == "partition":
        findings.check(abs(float(settings["utilization"]) - target) < 1e-9,
                       f"settings: utilization {settings['utilization']} (target {target})")
    findings.check(settings["min_routing_layer"] == BOTTOM_LAYER,
                   f"settings: lowest signal layer {settings['min_routing_layer']} (target {BOTTOM_LAYER})")
    findings.check(settings["max_routing_layer"] == TOP_LAYER[kind],
                   f"settings: highest signal layer {settings['max_routing_layer']} (target {TOP_LAYER[kind]})")
    findings.check(int(settings["scan_chains"]) == SCAN_CHAINS,
                   f"settings: {settings['scan_chains']} scan chains (target {SCAN_CHAINS})")
    findings.check(int(settings["scan_max_length"]) <= CHAIN_LENGTH,
                   f"settings: chains of at most {settings['scan_max_length']} (target {CHAIN_LENGTH})")


def core_box(design, settings):
    lx, ly, ux, uy = design["die"][0], design["die"][1], max(design["die"][0::2]), max(design["die"][1::2])
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    return lx + margin_x, ly + margin_y, ux - margin_x, uy - margin_y


def component_box(component, sizes, scale):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / scale, y / scale, x / scale + width, y / scale + height


def check_utilization(design, settings, sizes, target, findings):
    scale = design["units"]
    area = 0.0
    for master, *_ in design["components"].values():
        if master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        area += width * height
    lx, ly, ux, uy = core_box(design, settings)
    utilization = area / ((ux - lx) * (uy - ly))
    findings.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                   f"floorplan: utilization {100 * utilization:.2f}% of a {ux - lx:.1f} x {uy - ly:.1f} um core "
                   f"(target {100 * target:.0f}%)")


def macro_instances(design, sizes, block_masters):
    return {name: component for name, component in design["components"].items()
            if component[0] in block_masters}


def check_macros(design, settings, sizes, block_masters, findings):
    scale = design["units"]
    macros = macro_instances(design, sizes, block_masters)
    lx, ly, ux, uy = core_box(design, settings)
    step = max(float(settings["macro_step_x"]), float(settings["macro_step_y"]))
    for entry in tcl_list(settings.get("macro_places", "")):
        pattern, x_anchor, y_anchor, facing = tcl_list(entry)
        found = [name for name in macros if fnmatch.fnmatchcase(name.replace("\\", ""), pattern.replace("\\", ""))]
        if len(found) != 1:
            findings.check(False, f"macros: {pattern} matches {len(found)} macros")
            continue
        name = found[0]
        box = component_box(macros[name], sizes, scale)
        orient = macros[name][3]
        findings.check(PIN_FACING.get(orient) == facing,
                       f"macros: {name} in {orient} has its pins facing {PIN_FACING.get(orient)} (target {facing})")
        flush = {"west": box[0] - lx, "east": ux - box[2], "south": box[1] - ly, "north": uy - box[3]}
        for anchor in (x_anchor, y_anchor):
            if anchor in flush:
                findings.check(0 <= flush[anchor] <= step + 1e-6,
                               f"macros: {name} lies {flush[anchor]:.3f} um from the core's {anchor} edge")
        actual = PIN_FACING.get(orient)
        if actual:
            findings.check(flush[actual] > float(settings["macro_halo"]),
                           f"macros: the pins of {name} face {flush[actual]:.1f} um of core")
    for entry in tcl_list(settings.get("macro_rows", "")):
        edge, _, _, facing, patterns = tcl_list(entry)
        for pattern in tcl_list(patterns):
            found = [name for name in macros if fnmatch.fnmatchcase(name.replace("\\", ""), pattern.replace("\\", ""))]
            if len(found) != 1:
                findings.check(False, f"macros: {pattern} matches {len(found)} macros")
                continue
            name = found[0]
            box = component_box(macros[name], sizes, scale)
            orient = macros[name][3]
            flush = box[1] - ly if edge == "south" else uy - box[3]
            findings.check(PIN_FACING.get(orient) == facing and 0 <= flush <= step + 1e-6,
                           f"macros: {name} in {orient} faces {PIN_FACING.get(orient)} (target {facing}), "
                           f"{flush:.3f} um from the core's {edge} edge")


def check_keepouts(design, settings, sizes, block_masters, findings):
    scale = design["units"]
    halo = float(settings["macro_halo"])
    boxes = [component_box(c, sizes, scale) for c in macro_instances(design, sizes, block_masters).values()]
    intruders = []
    for name, component in design["components"].items():
        if component[0] in block_masters:
            continue
        box = component_box(component, sizes, scale)
        for macro in boxes:
            if (box[0] < macro[2] + halo - 1e-6 and macro[0] - halo + 1e-6 < box[2]
                    and box[1] < macro[3] + halo - 1e-6 and macro[1] - halo + 1e-6 < box[3]):
                intruders.append(name)
                break
    findings.check(not intruders, f"keep-outs: {len(intruders)} cells within {halo} um of a macro "
                   + " ".join(intruders[:5]))


def check_pins(design, settings, findings):
    die = design["die"]
    width, height = max(die[0::2]) - die[0], max(die[1::2]) - die[1]
    scale = design["units"]
    groups = [tcl_list(entry) for entry in tcl_list(settings["pin_groups"])]
    groups += [tcl_list(entry) for entry in tcl_list(settings.get("notch_pin_groups", ""))]
    notch = notch_box(design)
    wrong = []
    for name, (layer, x, y) in design["pins"].items():
        x, y = x / scale, y / scale
        plain = name.replace("\\", "")
        group = next((g for g in groups if any(fnmatch.fnmatchcase(plain, p) for p in tcl_list(g[3]))), None)
        if group is None:
            wrong.append(f"{name} (no group)")
            continue
        edge, start, end = group[0], float(group[1]), float(group[2])
        if edge in ("vertical", "horizontal") and notch is None:
            wrong.append(f"{name} (no notch)")
            continue
        if edge == "vertical":
            distance = abs(x - notch[0])
            along = (y - notch[1]) / (notch[3] - notch[1])
        elif edge == "horizontal":
            distance = abs(y - notch[1])
            along = (x - notch[0]) / (notch[2] - notch[0])
        else:
            distance = {"top": height - y, "bottom": y, "left": x, "right": width - x}[edge]
            along = x / width if edge in ("top", "bottom") else y / height
        if distance > 1.0 or not start - 0.01 <= along <= end + 0.01:
            wrong.append(f"{name} at {x:.2f} {y:.2f}")
    findings.check(not wrong, f"pins: {len(design['pins']) - len(wrong)} of {len(design['pins'])} "
                   "on their edge and stretch " + " ".join(wrong[:5]))


# The notch is the die outline's cut at the north-east corner: its box runs
# from the inner corner to the die's own corner.
def notch_box(design):
    points = list(zip(design["die"][0::2], design["die"][1::2]))
    if len(points) != 6:
        return None
    right = max(x for x, _ in points)
    top = max(y for _, y in points)
    inner = [(x, y) for x, y in points if x < right and y < top and x > 0 and y > 0]
    if len(inner) != 1:
        return None
    return inner[0][0], inner[0][1], right, top


def check_notch(design, settings, findings):
    notch = notch_box(design)
    findings.check(notch is not None, "notch: the die outline has a notch at its north-east corner")
    if notch is None:
        return
    width = max(design["die"][0::2])
    height = max(design["die"][1::2])
    width_share = (notch[2] - notch[0]) / width
    height_share = (notch[3] - notch[1]) / height
    findings.check(abs(width_share - NOTCH_WIDTH) <= NOTCH_TOLERANCE and abs(height_share - NOTCH_HEIGHT) <= NOTCH_TOLERANCE,
                   f"notch: {notch[2] - notch[0]:.1f} x {notch[3] - notch[1]:.1f} um, {100 * width_share:.0f}% of the width "
                   f"and {100 * height_share:.0f}% of the height (targets {100 * NOTCH_WIDTH:.0f}% and {100 * NOTCH_HEIGHT:.0f}%)")


def check_partitions(design, settings, sizes, findings):
    scale = design["units"]
    boxes = {}
    for entry in tcl_list(settings["partition_places"]):
        name, master = tcl_list(entry)[:2]
        component = design["components"].get(name)
        findings.check(component is not None and component[0] == master, f"partitions: {name} is a {master}")
        if component is not None and component[0] == master:
            boxes[name] = component_box(component, sizes, scale)
    notch = notch_box(design)
    width = max(design["die"][0::2])
    height = max(design["die"][1::2])
    for name, box in boxes.items():
        inside = box[0] >= 0 and box[1] >= 0 and box[2] <= width and box[3] <= height
        if notch:
            inside = inside and not (box[2] > notch[0] and box[3] > notch[1])
        findings.check(inside, f"partitions: {name} lies inside the die and out of the notch")

    # A channel is the gap between two partitions that face each other.
    channel_max = float(settings["channel_max"])
    widest = 0.0
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            findings.check(overlap_x <= 0 or overlap_y <= 0, f"partitions: {first} and {second} do not overlap")
            if overlap_y > 0 and overlap_x <= 0:
                gap = -overlap_x
            elif overlap_x > 0 and overlap_y <= 0:
                gap = -overlap_y
            else:
                continue
            others = [box for other, box in boxes.items() if other not in (first, second)]
            between = any(
                (overlap_y > 0 and min(a[2], b[2]) <= box[0] and box[2] <= max(a[0], b[0]) and box[1] < min(a[3], b[3]) and max(a[1], b[1]) < box[3]) or
                (overlap_x > 0 and min(a[3], b[3]) <= box[1] and box[3] <= max(a[1], b[1]) and box[0] < min(a[2], b[2]) and max(a[0], b[0]) < box[2])
                for box in others)
            if not between:
                widest = max(widest, gap)
                findings.check(gap <= channel_max + 1e-6,
                               f"channels: {first} to {second} is {gap:.2f} um (at most {channel_max})")
    print(f"channels: widest {widest:.2f} um")


def check_chains(design, settings, findings):
    comps = design["components"]
    by_pin = {}
    for net, terms in design["nets"].items():
        for term in terms:
            by_pin[term] = net
    nets = design["nets"]
    scan_in = settings["scan_in_port"]
    scan_out = settings["scan_out_port"]
    barred = tcl_list(settings["sync_first_stages"])
    wanted = tcl_list(settings.get("scan_last_stages", ""))

    # From a net, through buffers and inverters, to the next scan input or
    # scan output port.
    def next_stage(net):
        seen = set()
        frontier = [net]
        found = []
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for comp, pin in nets.get(current, []):
                if comp == "PIN" and pin.startswith(scan_out + "["):
                    found.append(("PIN", pin))
                elif comp in comps and pin == "SI":
                    found.append((comp, pin))
                elif comp in comps and re.match(r"(BUF|INV|HB)", comps[comp][0]) and pin == "A":
                    output = by_pin.get((comp, "Y"))
                    if output:
                        frontier.append(output)
        return found

    stitched = set()
    lengths = []
    for index in range(int(settings["scan_chains"])):
        port = f"{scan_in}[{index}]"
        net = by_pin.get(("PIN", port))
        findings.check(net is not None, f"chains: chain {index} starts at {port}")
        length = 0
        last = None
        while net is not None:
            stages = next_stage(net)
            if len(stages) != 1:
                findings.check(False, f"chains: chain {index} forks or breaks after {length} flops")
                break
            comp, pin = stages[0]
            if comp == "PIN":
                findings.check(pin == f"{scan_out}[{index}]", f"chains: chain {index} ends at {pin}")
                break
            stitched.add(comp)
            length += 1
            last = comp
            net = by_pin.get((comp, "QN"))
        lengths.append(length)
        if last:
            plain = last.replace("\\", "")
            findings.check(not any(fnmatch.fnmatchcase(plain, p.replace("\\", "")) for p in barred),
                           f"chains: chain {index} ends on {last}")
            if wanted:
                findings.check(any(fnmatch.fnmatchcase(plain, p) for p in wanted),
                               f"chains: chain {index} ends on a flop of scan_last_stages")
    scan_flops = {name for name, comp in comps.items() if comp[0].startswith("SDF")}
    findings.check(len(lengths) == SCAN_CHAINS, f"chains: {len(lengths)} chains (target {SCAN_CHAINS})")
    findings.check(max(lengths) <= CHAIN_LENGTH,
                   f"chains: lengths {' '.join(map(str, lengths))} (target at most {CHAIN_LENGTH})")
    findings.check(stitched == scan_flops,
                   f"chains: {len(stitched)} of {len(scan_flops)} scan flops stitched")


def check_wires(design, settings, findings):
    layers = [f"M{n}" for n in range(1, 10)]
    low = layers.index(settings["min_routing_layer"])
    high = layers.index(settings["max_routing_layer"])
    outside = {(net, layer) for net, layer in design["wires"]
               if layer in layers and not low <= layers.index(layer) <= high}
    findings.check(not outside, f"routing: {len(outside)} signal wires outside "
                   f"{settings['min_routing_layer']} to {settings['max_routing_layer']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help="a stepping's own start utilization, where its plan gives one")
    args = parser.parse_args()

    findings = Findings()
    settings = read_settings(args.settings)
    kind = "top" if settings.get("partition_masters", "").strip() else "partition"
    sizes = read_lef_sizes(args.lef)
    block_masters = set(tcl_list(settings["macro_masters"])) | set(tcl_list(settings["partition_masters"]))

    check_settings(settings, kind, args.utilization, findings)
    placed = read_def(args.placed)
    if kind == "partition":
        check_utilization(read_def(args.floorplan), settings, sizes, args.utilization, findings)
    else:
        check_notch(placed, settings, findings)
        check_partitions(placed, settings, sizes, findings)
    check_macros(placed, settings, sizes, block_masters, findings)
    check_keepouts(placed, settings, sizes, block_masters, findings)
    check_pins(placed, settings, findings)
    check_chains(placed, settings, findings)
    if args.routed:
        check_wires(read_def(args.routed), settings, findings)

    print(f"{findings.faults} faults")
    sys.exit(1 if findings.faults else 0)


if __name__ == "__main__":
    main()
