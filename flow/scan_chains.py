import argparse
import fnmatch
import math
import sys


def read_flops(path):
    flops = []
    with open(path) as handle:
        for line in handle:
            name, x, y, clock = line.split()
            flops.append((name, float(x), float(y), clock))
    return flops


# Bands run from north to south, turning at the end of each one.
def order_stripe(flops, band):
    top = max(flop[2] for flop in flops)
    rows = {}
    for flop in flops:
        rows.setdefault(int((top - flop[2]) // band), []).append(flop)
    order = []
    for index in sorted(rows):
        row = sorted(rows[index], key=lambda flop: flop[1], reverse=index % 2 == 1)
        order.extend(row)
    return order


def choose_last(chains, barred, wanted, free_clock):
    """Ends every chain on one of the wanted flops on the ungated clock, and
    never on a synchronizer's first stage, so that the scan output is known
    after reset. A chain without such a flop trades its last stage for the
    nearest one of another chain."""
    def matches(flop, patterns):
        return any(fnmatch.fnmatchcase(flop[0], pattern) for pattern in patterns)

    def fits(flop):
        return not matches(flop, barred) and (not wanted or matches(flop, wanted) and flop[3] == free_clock)

    for chain in chains:
        if fits(chain[-1]):
            continue
        last = chain[-1]
        places = [(math.dist(last[1:3], flop[1:3]), number, index)
                  for number, other in enumerate(chains)
                  for index, flop in enumerate(other[:-1]) if fits(flop)]
        if not places:
            raise ValueError("no flop of any chain may end one")
        _, number, index = min(places)
        chain[-1], chains[number][index] = chains[number][index], last
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flops")
    parser.add_argument("chains", type=int)
    parser.add_argument("max_length", type=int)
    parser.add_argument("output")
    parser.add_argument("--band", type=float, default=5.0)
    parser.add_argument("--not-last", nargs="*", default=[])
    parser.add_argument("--last", nargs="*", default=[])
    parser.add_argument("--free-clock", default="")
    args = parser.parse_args()

    flops = sorted(read_flops(args.flops), key=lambda flop: (flop[1], flop[2]))
    length = math.ceil(len(flops) / args.chains)
    if length > args.max_length:
        sys.exit(f"{len(flops)} flops need chains of {length}, over {args.max_length}")

    chains = []
    for index in range(args.chains):
        stripe = flops[index * length:(index + 1) * length]
        if not stripe:
            sys.exit(f"chain {index} would be empty")
        chains.append(order_stripe(stripe, args.band))
    chains = choose_last(chains, args.not_last, args.last, args.free_clock)

    with open(args.output, "w") as handle:
        for chain in chains:
            handle.write(" ".join(flop[0] for flop in chain) + "\n")
    print(f"SCAN: {len(flops)} flops in {args.chains} chains of at most {length}")


if __name__ == "__main__":
    main()
