#!/usr/bin/env python3
"""List what an ECO added to a layout, from the released and the ECO's DEF.

Writes the instances that the ECO's DEF holds and the released DEF does not
(fill, decap and tap cells left out) and the nets whose DEF entry differs
(new pins or new wires), one name a line, for the ECO's layout picture.
"""

import argparse
import hashlib
import re
import sys


def section(path, name):
    text = open(path).read()
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        sys.exit(f"eco objects: no {name} section in {path}")
    count = int(re.match(rf"\n{name} (\d+)", text[start:]).group(1))
    entries = re.split(r"\n\s*- ", text[start:end])[1:]
    if len(entries) != count:
        sys.exit(f"eco objects: {path} declares {count} {name.lower()}, {len(entries)} read")
    return entries


def cells(path):
    names = set()
    for entry in section(path, "COMPONENTS"):
        name, master = entry.split(None, 2)[:2]
        if not re.search(r"FILLER|DECAP|TAPCELL", master, re.I):
            names.add(name)
    return names


def nets(path):
    return {entry.split(None, 1)[0]: hashlib.sha1(entry.encode()).hexdigest() for entry in section(path, "NETS")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--cells-out", required=True)
    parser.add_argument("--nets-out", required=True)
    args = parser.parse_args()
    added = sorted(cells(args.after_def) - cells(args.before_def))
    old, new = nets(args.before_def), nets(args.after_def)
    touched = sorted(name for name, digest in new.items() if old.get(name) != digest)
    open(args.cells_out, "w").write("".join(f"{name}\n" for name in added))
    open(args.nets_out, "w").write("".join(f"{name}\n" for name in touched))
    print(f"eco objects: {len(added)} cells added, {len(touched)} nets touched")


if __name__ == "__main__":
    main()
