import re
import sys


def drop_ports(text, names):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text)
        if count != 1:
            sys.exit(f"output {name} not found")
    return text


def main():
    source, target, *names = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    with open(target, "w") as file:
        file.write(drop_ports(text, names))


if __name__ == "__main__":
    main()
