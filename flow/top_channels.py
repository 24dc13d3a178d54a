import argparse
import sys

# Channel density after "Reducing Channel Density by Routing Over The Cells",
# Section 2: the local density of a column is the number of net segments
# that cross it, and a channel needs at least as many tracks as its busiest
# column. Each net with a pin on a channel's edge runs along the channel from
# that pin to the point where it leaves for its other terminals.
#
# In plain channel routing a net leaves beside its other terminal, or at the
# channel's end where a partition lies between. Routed over the cells, it
# climbs onto M6 and M7 at its own pin and crosses the partitions there. A
# segment between two pins on one side of the channel goes over the cells of
# that side too. Section 3 of the paper needs such segments to be planar
# because it has one layer over the cells; the top has two there, M6 and M7,
# so any set of them can leave. Only segments between pins on opposite sides
# stay, as the paper's dummy segments do.

COLUMN = 0.048


def read_layout(path):
    logic = None
    partitions = []
    channels = []
    nets = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "logic":
                logic = (float(fields[1]), float(fields[2]))
            elif kind == "partition":
                partitions.append((fields[1], *map(float, fields[2:6])))
            elif kind == "channel":
                channels.append((fields[1], fields[2], *map(float, fields[3:8])))
            elif kind == "net":
                terminals = []
                for text in line.split(None, 2)[2].split(" ; "):
                    words = text.split()
                    if words[0] == "pin":
                        terminals.append(("pin", words[1], float(words[2]), float(words[3])))
                    elif words[0] == "port":
                        terminals.append(("port", None, float(words[1]), float(words[2])))
                    elif words[0] == "logic":
                        terminals.append(("logic", None, None, None))
                    else:
                        sys.exit(f"{path}:{number}: unknown terminal {text}")
                nets.append((fields[1], terminals))
            else:
                sys.exit(f"{path}:{number}: unknown line {kind}")
    if logic is None or not channels or not nets:
        sys.exit(f"{path}: no top logic, channel or net")
    return logic, partitions, channels, nets


def crosses_partition(start, end, partitions):
    """Whether the straight segment between two points passes through a partition."""
    (x0, y0), (x1, y1) = start, end
    for _, lx, ly, ux, uy in partitions:
        if x0 == x1 and lx < x0 < ux and min(y0, y1) < uy and max(y0, y1) > ly:
            return True
        if y0 == y1 and ly < y0 < uy and min(x0, x1) < ux and max(x0, x1) > lx:
            return True
    return False


def densities(channel, nets, logic, partitions):
    name, orientation, lx, ly, ux, uy, width = channel
    horizontal = orientation == "horizontal"
    low, high = (lx, ux) if horizontal else (ly, uy)
    tolerance = 0.5

    def in_channel(x, y):
        return lx - tolerance <= x <= ux + tolerance and ly - tolerance <= y <= uy + tolerance

    plain = []
    over = []
    for net, terminals in nets:
        points = []
        inside = []
        outside = []
        for kind, _, x, y in terminals:
            if kind == "logic":
                x, y = logic
            points.append((x, y))
            (inside if kind == "pin" and in_channel(x, y) else outside).append((x, y))
        if not inside:
            continue
        along = [x if horizontal else y for x, y in inside]

        exits = []
        for x, y in outside:
            target = x if horizontal else y
            clamped = min(max(target, low), high)
            middle = (ly + uy) / 2 if horizontal else (lx + ux) / 2
            foot = (clamped, middle) if horizontal else (middle, clamped)
            if clamped == target and not crosses_partition(foot, (x, y), partitions):
                exits.append(clamped)
            else:
                exits.append(low if abs(target - low) < abs(target - high) else high)
        plain.append((min(along + exits), max(along + exits)))
        sides = {(y < (ly + uy) / 2) if horizontal else (x < (lx + ux) / 2) for x, y in inside}
        if len(sides) > 1:
            over.append((min(along), max(along)))
        else:
            over.extend((position, position) for position in along)

    def busiest(spans):
        events = []
        for start, end in spans:
            events.append((round(start / COLUMN), 0))
            events.append((round(end / COLUMN), 1))
        count = best = 0
        place = None
        for column, closing in sorted(events):
            count += -1 if closing else 1
            if count > best:
                best = count
                place = column * COLUMN
        return best, place

    return busiest(plain), busiest(over), len(plain)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--tracks", nargs="+", required=True)
    parser.add_argument("--share", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--max", type=float, required=True)
    args = parser.parse_args()

    if len(args.tracks) % 2:
        sys.exit("--tracks takes pairs of layer and tracks per micron")
    per_um = sum(float(count) for count in args.tracks[1::2]) * args.share
    logic, partitions, channels, nets = read_layout(args.layout)

    faults = 0
    print(f"CHANNELS: {per_um:.1f} usable tracks per um, halo {args.halo} um on each side")
    for channel in channels:
        name, width = channel[0], channel[-1]
        (plain, plain_at), (over, over_at), count = densities(channel, nets, logic, partitions)
        need_plain = plain / per_um + 2 * args.halo
        need_over = over / per_um + 2 * args.halo
        print(f"CHANNELS: {name} {width:.2f} um, {count} nets; plain density {plain} at {plain_at or 0:.1f} "
              f"needs {need_plain:.2f} um; over the cells {over} at {over_at or 0:.1f} needs {need_over:.2f} um")
        if count == 0:
            print(f"CHANNELS: {name} has no partition pin on its edges and carries only nets that pass")
        if width > args.max + 1e-6:
            print(f"CHANNELS: {name} is wider than {args.max} um")
            faults += 1
        if width < need_over - 1e-6:
            print(f"CHANNELS: {name} is narrower than its density allows")
            faults += 1
    if faults:
        sys.exit(f"CHANNELS: {faults} faults")


if __name__ == "__main__":
    main()
