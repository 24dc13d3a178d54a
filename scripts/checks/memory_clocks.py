import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"^MEMCLK PIN (\S+) (\S+) (\S+) (\S+) (-?[\d.]+)$")
NO_ARRIVAL = re.compile(r"^MEMCLK NOARRIVAL (\S+) (\S+) (\S+)$")
FLOPS = re.compile(r"^MEMCLK FLOPS (\S+) (\S+) (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")
COUNT = re.compile(r"^MEMCLK (MEMORIES|UNCLOCKED) (\S+) (\d+)$")
GROUP = re.compile(r"^MEMCLK GROUP (\S+) (\S+) (\S+) (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")
DONE = re.compile(r"^MEMCLK DONE (\S+)$")


def read_log(path, corner, faults):
    result = {"pins": [], "flops": {}, "groups": {}, "memories": None, "unclocked": None}
    if not path.is_file():
        faults.append(f"no log {path}")
        return None
    done = False
    for line in path.read_text(errors="replace").splitlines():
        if not line.startswith("MEMCLK "):
            continue
        if len(line.split()) < 3:
            faults.append(f"{path}: unparsed line: {line}")
            continue
        if match := PIN.match(line):
            result["pins"].append((match.group(2), match.group(3), match.group(4), float(match.group(5))))
        elif match := NO_ARRIVAL.match(line):
            faults.append(f"{path.stem}: {match.group(2)} ({match.group(3)}) has no clock arrival")
        elif match := FLOPS.match(line):
            count, low, mean, high = match.groups()[2:]
            result["flops"][match.group(2)] = (int(count), float(low), float(mean), float(high))
        elif match := GROUP.match(line):
            count, low, mean, high = match.groups()[3:]
            result["groups"][(match.group(2), match.group(3))] = (int(count), float(low), float(mean), float(high))
        elif match := COUNT.match(line):
            result["memories" if match.group(1) == "MEMORIES" else "unclocked"] = int(match.group(3))
        elif DONE.match(line):
            done = True
        else:
            faults.append(f"{path}: unparsed line: {line}")
        if line.split()[2] != corner:
            faults.append(f"{path}: a line of another corner: {line}")
    if not done:
        tail = path.read_text(errors="replace").splitlines()[-5:]
        faults.append(f"{path}: the timer did not finish: " + " | ".join(tail))
        return None
    if not result["memories"]:
        faults.append(f"{path.stem}: no memory found")
    elif not result["pins"]:
        faults.append(f"{path.stem}: {result['memories']} memories but no clocked memory pin")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    faults = []
    summary = []
    for level in arguments.levels:
        for corner in arguments.corners:
            result = read_log(folder / f"{level}_{corner}.log", corner, faults)
            if result is None:
                continue
            print(f"{level} {corner}")
            print(f"  {'clock':8} {'flops':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8}")
            for clock, (count, low, mean, high) in sorted(result["flops"].items()):
                print(f"  {clock:8} {count:6d} {low:8.1f} {mean:8.1f} {high:8.1f}")
            for (clock, group), (count, low, mean, high) in sorted(result["groups"].items()):
                print(f"  {clock + ' ' + group:16} {count:6d} {low:8.1f} {mean:8.1f} {high:8.1f}")
            if result["unclocked"]:
                print(f"  {result['unclocked']} flop clock pins reached by no clock")
            own_column = f" {'own flops':>9}" if result["groups"] else ""
            print(f"  {'memory clock pin':52} {'clock':8} {'arrival ps':>10} {'offset ps':>9}{own_column}")
            offsets = []
            for pin, master, clock, arrival in result["pins"]:
                if clock not in result["flops"]:
                    faults.append(f"{level} {corner}: {pin} is on clock {clock}, which clocks no flop")
                    continue
                offset = arrival - result["flops"][clock][2]
                offsets.append(offset)
                own = ""
                if result["groups"]:
                    group = pin.split("/")[0] if pin.count("/") > 1 else "-"
                    if (clock, group) in result["groups"]:
                        own = f" {arrival - result['groups'][(clock, group)][2]:+9.1f}"
                    else:
                        faults.append(f"{level} {corner}: no flop of {clock} in {group} beside {pin}")
                print(f"  {pin:52} {clock:8} {arrival:10.1f} {offset:+9.1f}{own}")
            if offsets:
                flops = [figures for figures in result["flops"].values()]
                worst = max(flops, key=lambda figures: figures[0])
                summary.append(f"{level:12} {corner:5} {worst[2]:8.1f} {worst[3] - worst[1]:8.1f} "
                               f"{len(offsets):5d} {min(offsets):+8.1f} {max(offsets):+8.1f}")
            print()
    print(f"{'level':12} {'corner':5} {'mean ps':>8} {'flop ps':>8} {'pins':>5} {'lowest':>8} {'highest':>8}")
    print(f"{'':12} {'':5} {'(flops)':>8} {'(spread)':>8} {'':5} {'(offset)':>8} {'(offset)':>8}")
    print("\n".join(summary))
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"\nmemory clocks: {'PASS' if not faults else f'FAIL ({len(faults)} faults)'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
