import argparse
import fnmatch
import math
import sys


def read_flops(path):
    flops = []
    with open(path) as handle:
        for line in handle:
            name, x, y = line.split()
            flops.append((name, float(x), float(y)))
    return flops


# Bands run from north to south, turning at the end of each one.
def order_stripe(flops, band):
    top = max(y for _, _, y in flops)
    rows = {}
    for flop in flops:
        rows.setdefault(int((top - flop[2]) // band), []).append(flop)
    order = []
    for index in sorted(rows):
        row = sorted(rows[index], key=lambda flop: flop[1], reverse=index % 2 == 1)
        order.extend(row)
    return order


def keep_off_last(chain, patterns):
    """Moves a synchronizer's first stage away from the end of a chain."""
    def barred(flop):
        return any(fnmatch.fnmatchcase(flop[0], pattern) for pattern in patterns)

    if not chain or not barred(chain[-1]):
        return chain
    for index in range(len(chain) - 2, -1, -1):
        if not barred(chain[index]):
            chain[index], chain[-1] = chain[-1], chain[index]
            return chain
    raise ValueError("every flop of a chain is a synchronizer's first stage")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flops")
    parser.add_argument("chains", type=int)
    parser.add_argument("max_length", type=int)
    parser.add_argument("output")
    parser.add_argument("--band", type=float, default=5.0)
    parser.add_argument("--not-last", nargs="*", default=[])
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
        chains.append(keep_off_last(order_stripe(stripe, args.band), args.not_last))

    with open(args.output, "w") as handle:
        for chain in chains:
            handle.write(" ".join(flop[0] for flop in chain) + "\n")
    print(f"SCAN: {len(flops)} flops in {args.chains} chains of at most {length}")


if __name__ == "__main__":
    main()
