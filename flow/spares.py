import argparse
import math


def read_rows(path, columns):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                rows.append([float(field) for field in fields[:columns]])
    return rows


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# A point under a macro moves to the nearest free side of that macro.
def free_point(point, core, blocked):
    x, y = point
    for box in blocked:
        if inside((x, y), box):
            moves = [
                (box[0] - 0.5, y), (box[2] + 0.5, y),
                (x, box[1] - 0.5), (x, box[3] + 0.5),
            ]
            moves = [m for m in moves if core[0] < m[0] < core[2] and core[1] < m[1] < core[3]]
            x, y = min(moves, key=lambda m: math.dist(m, point))
    return x, y


def grid(core, pitch):
    columns = max(1, math.ceil((core[2] - core[0]) / pitch))
    rows = max(1, math.ceil((core[3] - core[1]) / pitch))
    step_x = (core[2] - core[0]) / columns
    step_y = (core[3] - core[1]) / rows
    return [
        (core[0] + (i + 0.5) * step_x, core[1] + (j + 0.5) * step_y)
        for j in range(rows) for i in range(columns)
    ]


# Fewest clusters that put a spare flop within reach of every flop: flops
# are counted in small bins, and the bin whose place covers most of the
# uncovered ones is taken first. A bin counts as covered only if all of it
# is within reach.
def cover_flops(flops, core, blocked, reach, taken, size=4.0):
    bins = {}
    for x, y in flops:
        key = (int(x // size), int(y // size))
        bins[key] = bins.get(key, 0) + 1
    centres = {key: ((key[0] + 0.5) * size, (key[1] + 0.5) * size) for key in bins}
    within = reach - size / math.sqrt(2)
    candidates = [free_point(centre, core, blocked) for centre in centres.values()]

    def covered_by(point, keys):
        return {key for key in keys if math.dist(point, centres[key]) <= within}

    uncovered = set(bins)
    for point in taken:
        uncovered -= covered_by(point, uncovered)
    clusters = []
    while uncovered:
        best = max(candidates, key=lambda point: sum(bins[key] for key in covered_by(point, uncovered)))
        covered = covered_by(best, uncovered)
        if not covered:
            break
        clusters.append(best)
        uncovered -= covered
    return clusters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--core", type=float, nargs=4, required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--anchors", required=True)
    parser.add_argument("--instances", type=int, required=True)
    parser.add_argument("--cluster-size", type=int, required=True)
    parser.add_argument("--share", type=float, required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--cover", action="store_true",
                        help="place the fewest clusters that cover every flop")
    args = parser.parse_args()

    core = args.core
    blocked = read_rows(args.macros, 4)
    flops = [(x, y) for x, y in read_rows(args.flops, 2)]
    anchors = read_rows(args.anchors, 3)

    # Spares count towards the instances that they must be a share of.
    needed = math.ceil(args.share * args.instances / (1 - args.share) / args.cluster_size)
    needed -= int(sum(count for _, _, count in anchors))

    # Legalization moves a cell a few microns, so the cover keeps 3 um in hand.
    reach = args.reach - 3.0
    pitch = reach * math.sqrt(2)
    anchored = [(x, y) for x, y, count in anchors if count > 0]
    if args.cover:
        clusters = cover_flops(flops, core, blocked, reach, anchored)
        while len(clusters) < needed:
            extra = [p for p in grid(core, pitch) if all(math.dist(p, c) > reach for c in clusters)]
            extra = [free_point(p, core, blocked) for p in extra
                     if any(math.dist(p, flop) <= reach for flop in flops)]
            clusters.extend(extra[:needed - len(clusters)])
            if not extra:
                pitch *= 0.9
    while not args.cover:
        clusters = [free_point(p, core, blocked) for p in grid(core, pitch)]
        if len(clusters) >= needed:
            break
        pitch *= 0.9

    for flop in flops:
        if min(math.dist(flop, c) for c in clusters) > reach:
            clusters.append(flop)

    for x, y, count in anchors:
        for index in range(int(count)):
            angle = 2 * math.pi * index / count
            clusters.append(free_point((x + 3 * math.cos(angle), y + 3 * math.sin(angle)), core, blocked))

    with open(args.output, "w") as handle:
        for x, y in clusters:
            handle.write(f"{x:.3f} {y:.3f}\n")
    print(f"SPARES: {len(clusters)} clusters of {args.cluster_size}, pitch {pitch:.1f} um, "
          f"for {args.instances} instances")


if __name__ == "__main__":
    main()
