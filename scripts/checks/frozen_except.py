import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from layout_data import CheckError, read_def  # noqa: E402

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


# VIA LAYERS
def lef_via_layers(paths):
    layers = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"no LEF {path}")
        name = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "VIA":
                name = fields[1]
                layers[name] = set()
            elif name and fields[:1] == ["LAYER"]:
                layers[name].add(fields[1])
            elif name and fields == ["END", name]:
                name = None
    return layers


def def_via_layers(path):
    layers = {}
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("VIAS "):
                inside = True
                continue
            if not inside:
                continue
            if text.startswith("END VIAS"):
                break
            statement += " " + text
            if text.endswith(";"):
                name = statement.split()[1]
                found = set(re.findall(r"\+ RECT (\S+)", statement))
                cut = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
                if cut:
                    found |= set(cut.groups())
                layers[name] = found
                statement = ""
    return layers


# ROUTED SHAPES
def routed_shapes(path, via_layers, judged):
    """Shapes of every regular net that lie on a judged layer: wire
    segments and rectangles by layer, vias by name, each at its place."""
    shapes = {}
    inside = False
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if text.startswith("END NETS"):
                break
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            name = joined.split()[1]
            shapes[name] = net_shapes(joined, via_layers, judged, path, number)
    if not inside:
        raise CheckError(f"{path}: no NETS section")
    return shapes


def net_shapes(statement, via_layers, judged, path, number):
    found = set()
    match = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?= \+ [A-Z]|\s*;$)", statement)
    if not match:
        return found
    for part in re.split(r"\s+NEW\s+", match.group(1)):
        tokens = re.findall(r"\([^)]*\)|\S+", part)
        layer = tokens[0]
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                point = POINT.fullmatch(token)
                if not point:
                    raise CheckError(f"{path}:{number}: unparsed point {token}")
                x, y = point.groups()
                here = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last is not None and layer in judged:
                    found.add(("wire", layer, last, here))
                last = here
            elif token == "RECT":
                box = tokens[index + 1]
                if layer in judged:
                    found.add(("rect", layer, last, box))
                index += 1
            elif token in ("MASK", "TAPERRULE", "STYLE", "VIRTUAL"):
                index += 1
            elif token == "TAPER" or token in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                pass
            elif token in via_layers:
                if via_layers[token] & judged:
                    found.add(("via", token, last))
            else:
                raise CheckError(f"{path}:{number}: unknown via or keyword {token}")
            index += 1
    return found


# COMPARISON
def changed_nets(start_shapes, final_shapes):
    """Nets with a judged shape that the other layout holds on no net, which
    is how the frozen check counts a change."""
    start_all = set().union(*start_shapes.values())
    final_all = set().union(*final_shapes.values())
    changed = set()
    for net in set(start_shapes) | set(final_shapes):
        if final_shapes.get(net, set()) - start_all or start_shapes.get(net, set()) - final_all:
            changed.add(net)
    return changed


def rewired_nets(start, final):
    start_nets = start["nets"]
    final_nets = final["nets"]
    return {net for net in set(start_nets) | set(final_nets)
            if sorted(start_nets.get(net, [])) != sorted(final_nets.get(net, []))}


def listed_except(config):
    path = Path(config)
    if not path.is_file():
        raise CheckError(f"no configuration {config}")
    frozen = tomllib.loads(path.read_text()).get("frozen")
    if frozen is None:
        raise CheckError(f"{config} has no [frozen] table")
    return set(frozen.get("except", [])), frozen.get("layers", [])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", nargs="+", default=["M1"])
    parser.add_argument("--config")
    arguments = parser.parse_args()

    faults = []
    try:
        start = read_def(arguments.start)
        final = read_def(arguments.final)
        judged = set(arguments.layers)
        vias = lef_via_layers(arguments.lef)
        start_shapes = routed_shapes(arguments.start, {**vias, **def_via_layers(arguments.start)}, judged)
        final_shapes = routed_shapes(arguments.final, {**vias, **def_via_layers(arguments.final)}, judged)
        rewired = rewired_nets(start, final)
        changed = changed_nets(start_shapes, final_shapes)
        listed = listed_except(arguments.config) if arguments.config else None
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL could not run: {error}")
        return 1

    layers = " and ".join(arguments.layers)
    excepted = sorted(rewired & changed)
    print(f"{len(rewired)} nets rewired: {' '.join(sorted(rewired))}")
    print(f"{len(excepted)} of them changed on {layers}: {' '.join(excepted)}")
    print(f"{len(rewired - changed)} rewired with no change on {layers}: {' '.join(sorted(rewired - changed))}")
    others = sorted(changed - rewired)
    print(f"{len(others)} nets not rewired changed on {layers}: {' '.join(others)}")
    if others:
        start_all = set().union(*start_shapes.values())
        final_all = set().union(*final_shapes.values())
        kinds = {}
        for net in others:
            for shape in final_shapes.get(net, set()) - start_all:
                kinds[f"new {shape[1]} {shape[0]}"] = kinds.get(f"new {shape[1]} {shape[0]}", 0) + 1
            for shape in start_shapes.get(net, set()) - final_all:
                kinds[f"removed {shape[1]} {shape[0]}"] = kinds.get(f"removed {shape[1]} {shape[0]}", 0) + 1
        print("  their changes: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print("except = [" + ", ".join(f'"{net}"' for net in excepted) + "]")

    if listed is not None:
        names, config_layers = listed
        if sorted(config_layers) != sorted(arguments.layers):
            faults.append(f"{arguments.config} holds layers {config_layers}, not {arguments.layers}")
        for net in sorted(names - set(excepted)):
            faults.append(f"{arguments.config} excepts {net}, which is not a rewired net changed on {layers}")
        for net in sorted(set(excepted) - names):
            faults.append(f"{arguments.config} does not except the rewired net {net}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("PASS" + (f": {arguments.config} excepts exactly the rewired nets" if listed is not None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
