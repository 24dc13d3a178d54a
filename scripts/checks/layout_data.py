import re
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|ENDCAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


class CheckError(Exception):
    pass


# LEF
def read_lef(paths):
    """Size, class and pin directions of every macro of the given LEF files."""
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"no LEF {path}")
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("MACRO", "SITE") and len(fields) == 2:
                name = fields[1]
                masters[name] = {"size": None, "class": None, "pins": {}}
            elif name is None:
                continue
            elif fields[0] == "END" and fields[1:] == [name]:
                if masters[name]["size"] is None:
                    raise CheckError(f"{path}: {name} has no SIZE")
                name = None
            elif fields[0] == "CLASS" and pin is None:
                masters[name]["class"] = fields[1]
            elif fields[0] == "SIZE":
                masters[name]["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
                masters[name]["pins"][pin] = "INPUT"
            elif fields[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = fields[1]
            elif fields[0] == "END" and fields[1:] == [pin]:
                pin = None
    if not masters:
        raise CheckError("the LEF files hold no macro")
    return masters


# DEF
COMPONENT = re.compile(r"^- (\S+) (\S+)(.*);$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")


def read_def(path, nets=True):
    """Die, rows, components, pins and (optionally) net connections of a DEF.

    Every statement of the sections read must parse, or the file is refused.
    """
    if not Path(path).is_file():
        raise CheckError(f"no DEF {path}")
    design = {"path": str(path), "name": None, "units": None, "die": None, "rows": [],
              "components": {}, "pins": {}, "nets": {}}
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section is None:
                fields = text.split()
                if fields[0] == "DESIGN":
                    design["name"] = fields[1]
                elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = float(fields[3])
                elif fields[0] == "DIEAREA":
                    design["die"] = [int(value) for value in re.findall(r"-?\d+", text)]
                elif fields[0] == "ROW":
                    design["rows"].append(read_row(fields, path, number))
                elif fields[0] in ("COMPONENTS", "PINS", "NETS") and len(fields) == 3:
                    section = fields[0]
                    if section == "NETS" and not nets:
                        section = "SKIP"
                elif fields[0] == "SPECIALNETS":
                    section = "SKIP"
                continue
            if text.startswith("END ") and not statement:
                section = None
                continue
            if section == "SKIP":
                continue
            statement.append(text)
            if text.endswith(";"):
                parse_statement(design, section, " ".join(statement), path, number)
                statement = []
    for key in ("name", "units", "die"):
        if design[key] is None:
            raise CheckError(f"{path}: no {key.upper()} line")
    return design


def read_row(fields, path, number):
    # ROW name site x y orient DO nx BY ny STEP sx sy ;
    try:
        x, y = int(fields[3]), int(fields[4])
        count_x, count_y = int(fields[7]), int(fields[9])
        step_x = int(fields[11]) if len(fields) > 11 else 0
        step_y = int(fields[12]) if len(fields) > 12 else 0
    except (IndexError, ValueError):
        raise CheckError(f"{path}:{number}: unparsed ROW line")
    return {"site": fields[2], "x": x, "y": y, "columns": count_x, "lines": count_y,
            "step_x": step_x, "step_y": step_y}


def parse_statement(design, section, text, path, number):
    if section == "COMPONENTS":
        match = COMPONENT.match(text)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed component: {text[:80]}")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        if place:
            status, x, y, orient = place.groups()
            design["components"][name] = (master, int(x), int(y), orient, status)
        else:
            design["components"][name] = (master, None, None, None, "UNPLACED")
    elif section == "PINS":
        fields = text.split()
        if fields[0] != "-":
            raise CheckError(f"{path}:{number}: unparsed pin: {text[:80]}")
        net = re.search(r"\+ NET (\S+)", text)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        place = PLACEMENT.search(text)
        design["pins"][fields[1]] = {
            "net": net.group(1) if net else fields[1],
            "direction": direction.group(1) if direction else "INPUT",
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
        }
    elif section == "NETS":
        fields = text.split()
        if fields[0] != "-":
            raise CheckError(f"{path}:{number}: unparsed net: {text[:80]}")
        head = re.split(r" \+ (?!SYNTHESIZED)", text, maxsplit=1)[0]
        design["nets"][fields[1]] = CONNECTION.findall(head)


# GEOMETRY
def microns(design, value):
    return value / design["units"]


def component_box(design, name, masters):
    master, x, y, orient, _ = design["components"][name]
    if x is None:
        raise CheckError(f"{design['path']}: {name} is not placed")
    if master not in masters:
        raise CheckError(f"{design['path']}: no LEF for {master} of {name}")
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = microns(design, x), microns(design, y)
    return left, bottom, left + width, bottom + height


def center(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def die_box(design):
    points = design["die"]
    xs = [microns(design, value) for value in points[0::2]]
    ys = [microns(design, value) for value in points[1::2]]
    return min(xs), min(ys), max(xs), max(ys)


def core_area(design, masters):
    """Area of the rows, which is the placeable core, in square microns."""
    area = 0.0
    for row in design["rows"]:
        site = masters.get(row["site"])
        if site is None:
            raise CheckError(f"{design['path']}: no site {row['site']} in the LEF files")
        width, height = site["size"]
        area += row["columns"] * row["lines"] * width * height
    return area


def is_physical(master):
    return bool(PHYSICAL.match(master))


def is_flop(master):
    return bool(FLOP.match(master))


def connections(design):
    """Map from (instance, pin) to net name, with ports as ("PIN", name)."""
    by_pin = {}
    for net, terms in design["nets"].items():
        for term in terms:
            by_pin[term] = net
    return by_pin
