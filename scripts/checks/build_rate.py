import argparse
import re
import sys
from pathlib import Path

RATE = re.compile(r"build_rate (\d+\.\d+) tuples/cycle over (\d+) cycles \(first batch beat to last\) "
                  r"in test (\w+) seed (\d+)")
WAIT = re.compile(r"credit_wait (\d+\.\d+)% of (\d+) cycles in test (\w+) seed (\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=1.75)
    parser.add_argument("--held", action="append", default=[],
                        help="test whose figures must reach the limit (default build_rate)")
    parser.add_argument("logs", nargs="*")
    arguments = parser.parse_args()
    held = arguments.held or ["build_rate"]

    faults = []
    figures = {}
    for path in arguments.logs:
        try:
            lines = Path(path).read_text(errors="replace").splitlines()
        except OSError as error:
            faults.append(f"{path}: cannot read the bench log ({error.strerror})")
            continue
        rates = [line for line in lines if line.startswith("build_rate")]
        if len(rates) != 1:
            faults.append(f"{path}: {len(rates)} build_rate lines, expected one")
            continue
        match = RATE.fullmatch(rates[0].strip())
        if not match:
            faults.append(f"{path}: unparsed build_rate line: {rates[0].strip()}")
            continue
        rate = float(match.group(1))
        cycles = int(match.group(2))
        test = match.group(3)
        seed = int(match.group(4))
        wait = "credit wait not reported"
        for line in lines:
            found = WAIT.fullmatch(line.strip())
            if found and found.group(3) == test and int(found.group(4)) == seed:
                wait = f"credit wait {found.group(1)}%"
        ended = [line.strip() for line in lines if line.strip()]
        passed = bool(ended) and ended[-1] == "BENCH PASS" and "BENCH FAIL" not in ended
        print(f"{test} seed {seed}: {rate:.3f} tuples a cycle over {cycles} cycles, {wait}, "
              f"bench {'passed' if passed else 'did not pass'}")
        if not passed:
            faults.append(f"{path}: the figure comes from a bench run that did not pass")
        figures.setdefault(test, []).append((rate, seed))

    if not arguments.logs:
        faults.append("no bench logs")
    for test in held:
        if test not in figures and arguments.logs:
            faults.append(f"no figure of test {test}")
    for test in sorted(figures):
        rate, seed = min(figures[test])
        kind = f"held to {arguments.limit:.2f}" if test in held else "reported only"
        print(f"lowest {test}: {rate:.3f} (seed {seed}), {kind}")
        for rate, seed in sorted(figures[test], key=lambda figure: figure[1]):
            if test in held and rate < arguments.limit:
                faults.append(f"{test} seed {seed} builds {rate:.3f} tuples a cycle, below {arguments.limit:.2f}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"build rate: {'PASS' if not faults else f'FAIL ({len(faults)} faults)'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
