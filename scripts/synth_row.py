import csv
import re
import subprocess
import sys
from pathlib import Path

HEADER = ["level", "stage", "wns_ns", "tns_ns", "hold_ns", "overflow", "drc", "area_um2", "commit"]
CELL_LINE = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)$")
FIGURES = {
    "worst": re.compile(r"^worst slack\s+(\S+)$"),
    "total": re.compile(r"^total negative slack\s+(\S+)$"),
}


def read_results(path):
    values = {}
    for line in path.read_text().splitlines():
        for name, pattern in FIGURES.items():
            match = pattern.match(line.strip())
            if match:
                values[name] = float(match.group(1))
    missing = sorted(set(FIGURES) - set(values))
    if missing:
        sys.exit(f"{path} has no line for {', '.join(missing)}")
    return values


def standard_cell_area(path):
    area = 0.0
    for line in path.read_text().splitlines():
        match = CELL_LINE.match(line)
        if match and "_ASAP7_75t_" in match.group(3):
            area += float(match.group(2))
    if not area:
        sys.exit(f"{path} lists no standard cells")
    return area


def main():
    level, results, cells, table = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4])
    values = read_results(results)
    area = standard_cell_area(cells)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True, check=True).stdout.strip()

    # Synthesis reports in ps and gives no hold figure. The area leaves out the
    # SRAMs and partitions, as the layout's does.
    row = [level, "synth", f"{values['worst'] / 1000:.4f}", f"{values['total'] / 1000:.4f}",
           "", "", "", f"{area:.1f}", commit]

    if table.exists():
        with table.open() as handle:
            header = next(csv.reader(handle))
        if header != HEADER:
            sys.exit(f"{table} has the header {header}, not {HEADER}")
    else:
        with table.open("w", newline="") as handle:
            csv.writer(handle).writerow(HEADER)
    with table.open("a", newline="") as handle:
        csv.writer(handle).writerow(row)
    print(",".join(row))


if __name__ == "__main__":
    main()
