import argparse
import re
import sys

MACROS = ("fakeram", "fakeregfile")
CLOCK_PINS = ("clk", "wclk", "rclk")


# Each macro instance with its clock pins. The activity file names a pin
# as instance.pin, and a clock toggles twice in each cycle that it pulses.
def macro_clocks(netlist):
    text = open(netlist).read()
    found = []
    for match in re.finditer(r"^\s*(fake\w+)\s+(\\?\S+)\s+\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if not master.startswith(MACROS):
            continue
        for pin in CLOCK_PINS:
            connection = re.search(r"\.%s\((\\?[^\s()]+)\s*\)" % pin, body)
            if connection:
                found.append((name.lstrip("\\"), master, pin, connection.group(1).lstrip("\\")))
    return found


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line.strip())
        if not match:
            continue
        name = match.group(1).replace("\\[", "[").replace("\\]", "]")
        activity[name] = float(match.group(2))
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    activity = read_activity(args.activity)
    if args.clock not in activity:
        sys.exit(f"could not run: no activity for {args.clock} in {args.activity}")
    clock_rate = activity[args.clock]
    pins = macro_clocks(args.netlist)
    if not pins:
        sys.exit(f"could not run: no memory clock pin in {args.netlist}")

    print(f"{'instance':40s} {'master':20s} {'pin':5s} pulses_per_cycle")
    total = 0.0
    for name, master, pin, net in pins:
        key = f"{name}.{pin}"
        if key not in activity:
            sys.exit(f"could not run: no activity for {key}")
        share = activity[key] / clock_rate
        total += share
        print(f"{name:40s} {master:20s} {pin:5s} {share:.4f}")
    print(f"{len(pins)} memory clock pins, {total:.3f} pulses a cycle in all, "
          f"{total / len(pins):.4f} a pin")


if __name__ == "__main__":
    main()
