"""Count a routed DEF's hold buffers by the pin that each one's chain ends on.

A hold buffer's chain is followed through further hold buffers to the net
that feeds the endpoint. Each buffer counts once, under the pin of that net:
a flop's D, SI or SE pin, an output port, or the pin of another cell.
"""
import argparse
import collections
import re
import sys


def read_def(path):
    text = open(path).read()
    try:
        components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS "):text.index("END NETS")]
    except ValueError:
        sys.exit(f"{path}: no COMPONENTS or NETS section")
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M))
    drivers = {}
    loads = {}
    for entry in nets.split(";")[:-1]:
        head = re.match(r"\s*(?:NETS\s+\d+\s*)?-\s+(\S+)(.*)", entry, re.S)
        if not head:
            continue
        name, body = head.groups()
        body = re.split(r"\s\+\s", body, maxsplit=1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        loads[name] = []
        for inst, pin in pins:
            if inst != "PIN" and pin == "Y":
                drivers[inst] = name
            else:
                loads[name].append((inst, pin))
    return masters, drivers, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="NAME=DEF")
    parser.add_argument("--prefix", default="hold", help="instance name prefix of the hold buffers")
    args = parser.parse_args()
    pattern = re.compile(re.escape(args.prefix) + r"\d+$")
    table = {}
    for item in args.defs:
        label, path = item.split("=", 1)
        masters, drivers, loads = read_def(path)
        kinds = collections.Counter()
        for inst in masters:
            if not pattern.match(inst):
                continue
            net = drivers.get(inst)
            if net is None:
                sys.exit(f"{path}: hold buffer {inst} drives no net")
            for _ in range(100):
                following = [load for load, _ in loads.get(net, []) if pattern.match(load)]
                if not following:
                    break
                net = drivers[following[0]]
            else:
                sys.exit(f"{path}: the chain from {inst} does not end")
            kind = None
            for load, pin in loads.get(net, []):
                if load == "PIN":
                    kind = "output port"
                    break
                master = masters.get(load)
                if master is None:
                    sys.exit(f"{path}: {load} on net {net} is no component")
                if master.startswith("SDF"):
                    kind = f"flop {pin}"
                    break
                kind = f"{master.split('_ASAP7')[0]} {pin}"
            if kind is None:
                sys.exit(f"{path}: the chain from {inst} ends on a net without loads")
            kinds[kind] += 1
        table[label] = kinds
    names = sorted({kind for kinds in table.values() for kind in kinds})
    print("ends on".ljust(24) + "".join(label.rjust(12) for label in table))
    for name in names:
        print(name.ljust(24) + "".join(str(table[label][name]).rjust(12) for label in table))
    print("hold buffers".ljust(24) + "".join(str(sum(table[label].values())).rjust(12) for label in table))


if __name__ == "__main__":
    main()
