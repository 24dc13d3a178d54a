import argparse
import json
import os


# Sources and bench files of the stepping's copy are named from the
# project's root, as every design file names its files.
def relocate(value, folder, copied):
    if isinstance(value, str):
        if value.split("/")[0] in copied:
            return os.path.join(folder, value)
        return value
    if isinstance(value, list):
        return [relocate(item, folder, copied) for item in value]
    if isinstance(value, dict):
        return {key: relocate(item, folder, copied) if key in ("files", "inc", "bench") else item
                for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--copied", action="append", required=True)
    parser.add_argument("designs", nargs="+")
    args = parser.parse_args()
    for path in args.designs:
        with open(path) as handle:
            design = json.load(handle)
        design = relocate(design, args.folder, set(args.copied))
        with open(path, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()
