#!/usr/bin/env python3
"""Cell count of each flow stage, by where the cells come from."""

import argparse
import re
import sys
from collections import Counter

# Name patterns of the cells that each step adds, first match wins
ORIGINS = [
    ("taps", re.compile(r"^(TAP_|PHY_EDGE|TAPCELL)")),
    ("fillers", re.compile(r"^FILLER")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkgate|sram_clock_tap_|reg_clk_delay_|cts)")),
    ("hold buffers", re.compile(r"^hold\d+")),
    ("repair", re.compile(r"^(load_slew|max_cap|max_length|wire|split|fanout|rebuffer|clone|gate_clone|"
                          r"buffer|remap|resize|place|net|rsz)")),
]


def count(path):
    counts = Counter()
    section = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+)", line) if section else None
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if master.startswith("fakeram"):
                counts["macros"] += 1
                continue
            origin = next((label for label, pattern in ORIGINS if pattern.match(name)), "synthesis and scan")
            counts[origin] += 1
    if not counts:
        sys.exit(f"cell breakdown: no components in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="stage DEFs, in flow order")
    args = parser.parse_args()
    labels = ["synthesis and scan", "port buffers", "repair", "clock tree", "hold buffers", "taps", "fillers", "macros"]
    stages = [(path, count(path)) for path in args.defs]
    print("stage".ljust(28) + "".join(label.rjust(20) for label in labels) + "placed".rjust(12))
    for path, counts in stages:
        placed = sum(counts[label] for label in labels if label not in ("taps", "fillers", "macros"))
        print(path.split("/")[-1].ljust(28) + "".join(str(counts[label]).rjust(20) for label in labels) + str(placed).rjust(12))
    return 0


if __name__ == "__main__":
    sys.exit(main())
