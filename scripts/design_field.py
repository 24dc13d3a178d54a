import json
import sys


def main():
    path, field = sys.argv[1:]
    try:
        with open(path) as file:
            value = json.load(file)
    except FileNotFoundError:
        return
    for key in field.split("."):
        value = value.get(key) if isinstance(value, dict) else None
    if isinstance(value, list):
        for item in value:
            print(item if isinstance(item, str) else json.dumps(item))
    elif value is not None:
        print(value)


if __name__ == "__main__":
    main()
