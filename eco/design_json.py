# ============================================================================
# design_json.py   Design description pointed at a patched copy
# ============================================================================

# Prints the description with every rtl/ and tb/ path moved into the copy.
# The result is written under build/ and never committed.

import json
import sys

COPIED = ("rtl/", "tb/")


def moved(path, copy):
    if isinstance(path, str) and path.startswith(COPIED):
        return f"{copy}/{path}"
    return path


def walk(value, copy):
    if isinstance(value, dict):
        return {key: walk(item, copy) for key, item in value.items()}
    if isinstance(value, list):
        return [walk(item, copy) for item in value]
    return moved(value, copy)


def main():
    source, copy = sys.argv[1:3]
    with open(source) as handle:
        design = json.load(handle)
    print(json.dumps(walk(design, copy.rstrip("/")), indent=2))


if __name__ == "__main__":
    main()
