import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"FIGURE probe_to_result_cycles (\S+)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=int, default=16)
    parser.add_argument("logs", nargs="*")
    arguments = parser.parse_args()

    faults = []
    figures = 0
    for path in arguments.logs:
        text = Path(path).read_text(errors="replace")
        for line in text.splitlines():
            match = FIGURE.search(line)
            if not match:
                continue
            figures += 1
            try:
                cycles = int(match.group(1))
            except ValueError:
                faults.append(f"{path}: unparsed figure line: {line.strip()}")
                continue
            passed = "BENCH PASS" in text and "BENCH FAIL" not in text
            print(f"{path}: probe to result {cycles} cycles, bench {'passed' if passed else 'did not pass'}")
            if cycles > arguments.limit:
                faults.append(f"{path}: probe to result takes {cycles} cycles, over {arguments.limit}")
            if not passed:
                faults.append(f"{path}: the figure comes from a bench run that did not pass")
    if not arguments.logs:
        faults.append("no bench logs")
    elif not figures:
        faults.append(f"no FIGURE probe_to_result_cycles in {len(arguments.logs)} bench logs")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"latency: {'PASS' if not faults else f'FAIL ({len(faults)} faults)'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
