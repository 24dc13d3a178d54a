import argparse
import sys
from pathlib import Path

# The block's scan chains for the hand-off, from the flow's chain lists: each
# chain's ports, length and flops in shift order, from scan_in to scan_out.
# A partition's chains carry its instance path.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stepping", required=True)
    parser.add_argument("--chains", nargs="+", required=True, metavar="LIST:FIRST[:INSTANCE]",
                        help="a chain list, the block's first chain number that it holds, and the instance")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    chains = {}
    for spec in arguments.chains:
        path, first, *instance = spec.split(":")
        if not Path(path).is_file():
            sys.exit(f"scan description: no chain list {path}")
        prefix = f"{instance[0]}/" if instance else ""
        lines = [line.split() for line in Path(path).read_text().splitlines() if line.strip()]
        if not lines:
            sys.exit(f"scan description: {path} holds no chain")
        for offset, names in enumerate(lines):
            number = int(first) + offset
            if number in chains:
                sys.exit(f"scan description: chain {number} is given twice")
            chains[number] = [prefix + name.replace("\\", "") for name in names]

    missing = sorted(set(range(max(chains) + 1)) - set(chains))
    if missing:
        sys.exit(f"scan description: no list for chains {missing}")

    lines = [f"# hje_top {arguments.stepping} scan chains, written by scripts/scan_description.py from the flow's "
             "chain lists",
             "# Shift with scan_en high and clk and reg_clk pulsed together. Every stage shifts from QN, so a bit",
             "# reaches scan_out inverted when the chain's length is odd.",
             f"chains {len(chains)}"]
    for number in sorted(chains):
        flops = chains[number]
        lines.append(f"chain {number} scan_in[{number}] scan_out[{number}] length {len(flops)}")
        lines.extend(f"  {name}" for name in flops)
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"scan description: {arguments.output}, {len(chains)} chains, "
          f"{sum(len(flops) for flops in chains.values())} flops")


if __name__ == "__main__":
    main()
