import csv
import subprocess
import sys
from pathlib import Path

HEADER = ["level", "stage", "wns_ns", "tns_ns", "hold_ns", "overflow", "drc", "area_um2", "commit"]
STAGES = ["2_floorplan", "3_1_place_global", "3_place", "4_cts", "5_1_grt", "5_route", "6_final"]


def read_metrics(path):
    values = {}
    for line in path.read_text().splitlines():
        name, value = line.split()
        values[name] = value
    return values


def main():
    level, reports, table = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    last = sys.argv[4] if len(sys.argv) > 4 else STAGES[-1]
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()

    # A functional ECO writes its final figures alone, routing included.
    if last == "functional_eco":
        metrics = read_metrics(reports / "6_final.metrics")
        append(table, [level, last, metrics["setup_wns_ns"], metrics["setup_tns_ns"], metrics["hold_wns_ns"],
                       "", metrics["drc_violations"], metrics["cell_area_um2"], commit])
        return
    if last not in STAGES:
        sys.exit(f"no stage {last}; the stages are {' '.join(STAGES)}")
    # A stage counts only if it ran after the stage before it, so that
    # figures left over from an older run are not taken.
    reached = []
    for stage in STAGES[:STAGES.index(last) + 1]:
        path = reports / f"{stage}.metrics"
        if not path.exists() or (reached and path.stat().st_mtime < (reports / f"{reached[-1]}.metrics").stat().st_mtime):
            break
        reached.append(stage)
    if not reached:
        sys.exit(f"no stage of {level} has run")
    stage = reached[-1]
    metrics = read_metrics(reports / f"{stage}.metrics")
    routed = read_metrics(reports / "5_1_grt.metrics") if "5_1_grt" in reached else {}
    overflow = routed.get("overflow", "")
    drc = read_metrics(reports / "5_route.metrics").get("drc_violations", "") if "5_route" in reached else ""
    row = [level, stage, metrics["setup_wns_ns"], metrics["setup_tns_ns"], metrics["hold_wns_ns"],
           overflow, drc, metrics["cell_area_um2"], commit]

    append(table, row)


def append(table, row):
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
