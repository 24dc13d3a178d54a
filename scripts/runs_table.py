import csv
import sys
from pathlib import Path

HEADER = ["level", "stage", "wns_ns", "tns_ns", "hold_ns", "overflow", "drc", "area_um2", "commit"]
TITLES = ["Level", "Stage", "WNS (ns)", "TNS (ns)", "Hold (ns)", "Overflow", "DRC", "Area (um2)", "Commit"]
START = ".. table of runs, written by scripts/runs_table.py"
END = ".. end of the table of runs"


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [TITLES] + rows:
        cells = [cell if cell else "n/a" for cell in row]
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines


def main():
    csv_path, readme_path = Path(sys.argv[1]), Path(sys.argv[2])
    with csv_path.open() as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header != HEADER:
            sys.exit(f"{csv_path} has the header {header}, not {HEADER}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                sys.exit(f"{csv_path}:{number} has {len(row)} fields, not {len(HEADER)}")
            rows.append(row)

    lines = readme_path.read_text().splitlines()
    if lines.count(START) != 1 or lines.count(END) != 1:
        sys.exit(f"{readme_path} needs one line '{START}' and one '{END}'")
    first, last = lines.index(START), lines.index(END)
    if last < first:
        sys.exit(f"{readme_path} has its table markers in the wrong order")

    text = lines[:first + 1] + [""] + table(rows) + [""] + lines[last:]
    readme_path.write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
