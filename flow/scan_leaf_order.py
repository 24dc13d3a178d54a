import argparse
import sys


def read_flops(path):
    flops = {}
    with open(path) as handle:
        for line in handle:
            name, x, y, leaf = line.split()
            flops[name] = (float(x), float(y), leaf)
    return flops


def read_heads(path):
    heads = {}
    with open(path) as handle:
        for line in handle:
            chain, x, y = line.split()
            heads[int(chain)] = (float(x), float(y))
    return heads


def read_tree(path):
    tree = {}
    with open(path) as handle:
        for line in handle:
            nets = line.split()
            if nets:
                tree[nets[-1]] = nets
    return tree


def uncommon_levels(tree, first, second):
    if first == second or first not in tree or second not in tree:
        return 0
    common = 0
    for upper, lower in zip(tree[first], tree[second]):
        if upper != lower:
            break
        common += 1
    return len(tree[first]) + len(tree[second]) - 2 * common


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def path_length(points):
    return sum(distance(points[index], points[index + 1]) for index in range(len(points) - 1))


# An open path through the items, between a fixed first and last point, by
# nearest neighbour and then 2-opt. A step costs its Manhattan length and,
# between two items, the extra cost if one is given.
def short_path(start, inner, end, place, extra=None):
    def cost(first, second):
        value = distance(first[1], second[1])
        if extra and first[0] is not None and second[0] is not None:
            value += extra(first[0], second[0])
        return value

    left = list(inner)
    points = [(None, start)]
    while left:
        nearest = min(left, key=lambda item: cost(points[-1], (item, place(item))))
        left.remove(nearest)
        points.append((nearest, place(nearest)))
    points.append((None, end))

    improved = True
    while improved:
        improved = False
        for low in range(1, len(points) - 2):
            for high in range(low + 1, len(points) - 1):
                before = cost(points[low - 1], points[low]) + cost(points[high], points[high + 1])
                after = cost(points[low - 1], points[high]) + cost(points[low], points[high + 1])
                if after < before - 1e-9:
                    points[low:high + 1] = points[low:high + 1][::-1]
                    improved = True
    return [item for item, _ in points[1:-1]]


def centre(group, flops):
    return (sum(flops[name][0] for name in group) / len(group), sum(flops[name][1] for name in group) / len(group))


# The leaves of a chain are visited in a short path from the scan input to
# the leaf of the last stage, and the flops of each leaf in a short path from
# where the previous leaf ended towards the next one. The last stage stays
# last.
def order_chain(chain, flops, head, tree, level_weight):
    last = chain[-1]
    groups = {}
    for name in chain:
        groups.setdefault(flops[name][2], []).append(name)
    last_leaf = flops[last][2]
    centres = {leaf: centre(names, flops) for leaf, names in groups.items()}
    inner = [leaf for leaf in groups if leaf != last_leaf]
    leaves = short_path(head, inner, centres[last_leaf], lambda leaf: centres[leaf],
                        lambda first, second: level_weight * uncommon_levels(tree, first, second))
    leaves.append(last_leaf)

    order = []
    here = head
    for number, leaf in enumerate(leaves):
        names = groups[leaf]
        if leaf == last_leaf:
            names = [name for name in names if name != last]
            end = flops[last][:2]
        else:
            end = centres[leaves[number + 1]]
        placed = short_path(here, names, end, lambda name: flops[name][:2])
        order.extend(placed)
        if placed:
            here = flops[placed[-1]][:2]
    order.append(last)
    return order, len(leaves)


def chain_wire(chain, flops, head):
    return path_length([head] + [flops[name][:2] for name in chain])


def leaf_changes(chain, flops):
    return sum(flops[chain[index]][2] != flops[chain[index + 1]][2] for index in range(len(chain) - 1))


def clock_changes(chain, flops, tree):
    roots = [tree[flops[name][2]][0] if flops[name][2] in tree else None for name in chain]
    return sum(roots[index] != roots[index + 1] for index in range(len(roots) - 1))


def tree_levels(chain, flops, tree):
    return sum(uncommon_levels(tree, flops[chain[index]][2], flops[chain[index + 1]][2])
               for index in range(len(chain) - 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flops")
    parser.add_argument("chains")
    parser.add_argument("heads")
    parser.add_argument("output")
    parser.add_argument("--tree")
    # Every clock tree level that two neighbours do not share adds skew and
    # derate to their shift path. At 5 um a level the slice kept a fifth fewer
    # hold buffers than with wire length alone, and 15 um gained nothing more.
    parser.add_argument("--level-weight", type=float, default=5.0)
    args = parser.parse_args()

    flops = read_flops(args.flops)
    heads = read_heads(args.heads)
    tree = read_tree(args.tree) if args.tree else {}
    with open(args.chains) as handle:
        chains = [line.split() for line in handle if line.strip()]

    ordered = []
    wire_before = wire_after = 0.0
    changes_before = changes_after = 0
    levels_before = levels_after = 0
    clocks_before = clocks_after = 0
    leaves = 0
    for number, chain in enumerate(chains):
        missing = [name for name in chain if name not in flops]
        if missing:
            sys.exit(f"chain {number}: {len(missing)} flops without a place, such as {missing[0]}")
        new, count = order_chain(chain, flops, heads[number], tree, args.level_weight)
        if sorted(new) != sorted(chain) or new[-1] != chain[-1]:
            sys.exit(f"chain {number}: the new order lost a flop or its last stage")
        # The last stage is on the free clock, so a chain that holds flops of
        # another clock leaves it and comes back at least once. More than
        # that adds crossings whose hold no mode checks.
        if tree and clock_changes(new, flops, tree) > 2:
            sys.exit(f"chain {number}: the new order changes clock {clock_changes(new, flops, tree)} times")
        clocks_before += clock_changes(chain, flops, tree) if tree else 0
        clocks_after += clock_changes(new, flops, tree) if tree else 0
        ordered.append(new)
        leaves += count
        wire_before += chain_wire(chain, flops, heads[number])
        wire_after += chain_wire(new, flops, heads[number])
        changes_before += leaf_changes(chain, flops)
        changes_after += leaf_changes(new, flops)
        levels_before += tree_levels(chain, flops, tree)
        levels_after += tree_levels(new, flops, tree)

    with open(args.output, "w") as handle:
        for chain in ordered:
            handle.write(" ".join(chain) + "\n")
    print(f"SCAN: {len(chains)} chains over {leaves} leaf groups, leaf changes {changes_before} -> {changes_after}, "
          f"tree levels between neighbours {levels_before} -> {levels_after}, "
          f"clock changes {clocks_before} -> {clocks_after}, "
          f"flop to flop wire {wire_before:.0f} -> {wire_after:.0f} um")


if __name__ == "__main__":
    main()
