import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")


def count(path):
    figures = {"cells": 0, "registers": 0, "buffers": 0, "ties": 0, "macros": 0, "slvt": 0}
    with open(path) as file:
        for line in file:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1)
            if PHYSICAL.match(cell):
                continue
            flavor = FLAVOR.search(cell)
            if not flavor:
                figures["macros"] += 1
                continue
            figures["cells"] += 1
            if flavor.group(1) == "SL":
                figures["slvt"] += 1
            if re.match(r"(DFF|SDF)", cell):
                figures["registers"] += 1
            elif re.match(r"(BUF|HB)", cell):
                figures["buffers"] += 1
            elif re.match(r"TIE", cell):
                figures["ties"] += 1
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slvt-limit", type=float, help="largest SLVT share in percent")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    failed = False
    print(f"{'netlist':40} {'cells':>7} {'regs':>6} {'bufs':>6} {'ties':>5} {'macros':>6} {'slvt %':>7}")
    for path in arguments.netlists:
        figures = count(path)
        if not figures["cells"]:
            print(f"{path}: no standard cells found")
            failed = True
            continue
        share = 100.0 * figures["slvt"] / figures["cells"]
        print(f"{path:40} {figures['cells']:7} {figures['registers']:6} {figures['buffers']:6} "
              f"{figures['ties']:5} {figures['macros']:6} {share:7.1f}")
        if arguments.slvt_limit is not None and share > arguments.slvt_limit:
            print(f"{path}: SLVT share {share:.1f}% is over {arguments.slvt_limit:g}%")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
