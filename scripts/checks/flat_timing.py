import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^FLAT (\S+) (\S+) setup_wns_ns (\S+) setup_tns_ns (\S+) hold_wns_ns (\S+) hold_tns_ns (\S+)$")
PATH = re.compile(r"^FLATPATH (\S+) (\S+) (setup|hold) slack_ns (\S+) from (\S+) to (\S+)$")
FUNCTIONAL = re.compile(r"^FLATFUNC (\S+) (\S+) (setup|hold) (?:slack_ns (\S+) from (\S+) to (\S+)|none)$")
UNANNOTATED = re.compile(r"^Found (\d+) unannotated drivers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    faults = []
    worst_paths = []
    functional_paths = []
    print(f"{'corner':8} {'mode':6} {'setup WNS ns':>12} {'setup TNS ns':>12} {'hold WNS ns':>12} "
          f"{'hold TNS ns':>12} {'unannotated':>11}")
    for corner in arguments.corners:
        for mode in arguments.modes:
            log = folder / f"{corner}_{mode}.log"
            found = []
            if log.is_file():
                found = [LINE.match(line) for line in log.read_text().splitlines()]
                found = [match for match in found if match]
            if len(found) != 1:
                faults.append(f"{corner} {mode}: {log} holds {len(found)} result lines")
                continue
            figures = [float(value) for value in found[0].groups()[2:]]
            paths = [PATH.match(line) for line in log.read_text().splitlines()]
            paths = {match.group(3): match for match in paths if match}
            for kind in ("setup", "hold"):
                if kind not in paths:
                    faults.append(f"{corner} {mode}: {log} names no worst {kind} path")
                else:
                    match = paths[kind]
                    worst_paths.append(f"{corner:8} {mode:6} {kind:6} {float(match.group(4)):8.4f}  "
                                       f"{match.group(5)} -> {match.group(6)}")
            functional = [FUNCTIONAL.match(line) for line in log.read_text().splitlines()]
            functional = {match.group(3): match for match in functional if match}
            for kind in ("setup", "hold"):
                if kind not in functional:
                    faults.append(f"{corner} {mode}: {log} names no worst {kind} path at a functional endpoint")
                elif functional[kind].group(4) is None:
                    functional_paths.append(f"{corner:8} {mode:6} {kind:6} {'none':>8}")
                else:
                    match = functional[kind]
                    functional_paths.append(f"{corner:8} {mode:6} {kind:6} {float(match.group(4)):8.4f}  "
                                            f"{match.group(5)} -> {match.group(6)}")
            annotation = folder / f"{corner}_{mode}_annotation.rpt"
            drivers = "?"
            if annotation.is_file():
                for line in annotation.read_text().splitlines():
                    match = UNANNOTATED.match(line)
                    if match:
                        drivers = match.group(1)
            print(f"{corner:8} {mode:6} " + " ".join(f"{value:12.4f}" for value in figures) + f" {drivers:>11}")
            if drivers == "?":
                faults.append(f"{corner} {mode}: no parasitic annotation report")
            if figures[0] < 0:
                faults.append(f"{corner} {mode}: setup WNS {figures[0]:.4f} ns, TNS {figures[1]:.4f} ns")
            if figures[2] < 0:
                faults.append(f"{corner} {mode}: hold WNS {figures[2]:.4f} ns, TNS {figures[3]:.4f} ns")
    print(f"\n{'corner':8} {'mode':6} {'check':6} {'slack ns':>8}  worst path")
    for line in worst_paths:
        print(line)
    print(f"\n{'corner':8} {'mode':6} {'check':6} {'slack ns':>8}  worst path at a functional flop or port")
    for line in functional_paths:
        print(line)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"\nflat timing: {'PASS' if not faults else f'FAIL ({len(faults)} faults)'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
