#!/usr/bin/env python3
"""Bad supply shapes for the supply shape check"""

import argparse
import os
import re
import sys

NET = "VDD"
STACK_VIAS = ("VIA23", "VIA34", "VIA45", "VIA56", "VIA67", "VIA78")
REACH = 60  # DEF units from the stack's VIA23, as flow/base.tcl gathers a rail stack
VIA_LINE = re.compile(r"^\s*NEW (M\d) 0 \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) (VIA\d\d)( ;)?\s*$")


def rail_vias(path):
    """Return the rails' y, each row's lower edge, and the stack vias of NET
    in SPECIALNETS as (name, x, y, line number)."""
    rails = set()
    vias = []
    net = None
    with open(path) as source:
        for number, line in enumerate(source):
            words = line.split(maxsplit=6)
            if words[:1] == ["ROW"]:
                rails.add(int(words[4]))
            elif words[:1] == ["SPECIALNETS"]:
                net = ""
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif net is not None and words[:1] == ["-"]:
                net = words[1]
            elif net == NET:
                match = VIA_LINE.match(line)
                if match and match.group(4) in STACK_VIAS:
                    vias.append((match.group(4), int(match.group(2)), int(match.group(3)), number))
    return rails, vias


def first_stack(rails, vias):
    """Return the vias of the lowest, then westmost, complete rail stack of NET."""
    for name, x, y, number in sorted((via for via in vias if via[0] == "VIA23"), key=lambda via: (via[2], via[1])):
        if y not in rails:
            continue
        near = [via for via in vias if abs(via[1] - x) <= REACH and abs(via[2] - y) <= REACH]
        if sorted(via[0] for via in near) == sorted(STACK_VIAS):
            return sorted(near)
    sys.exit(f"supply_shape_cases: no complete rail stack of {NET}")


def copy_without(source, target, numbers):
    """Copy a DEF without the lines of those numbers, moving a removed line's ';' to the line before."""
    removed = 0
    with open(source) as reader, open(target, "w") as writer:
        pending = None
        for number, line in enumerate(reader):
            if number in numbers:
                removed += 1
                if line.rstrip().endswith(";"):
                    pending = pending.rstrip() + " ;\n"
                continue
            if pending is not None:
                writer.write(pending)
            pending = line
        writer.write(pending)
    return removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="reference DEF, copied for the bad case")
    parser.add_argument("--out", required=True, help="folder for the copy and the expected message")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Choose the stack
    rails, vias = rail_vias(args.def_file)
    stack = first_stack(rails, vias)
    _, x, y, _ = stack[0]
    print(f"supply_shape_cases: removing the {NET} rail stack at ( {x} {y} ), {x / 1000:.3f} {y / 1000:.3f} um, "
          f"the rail at y {y / 1000:.3f} um:", flush=True)
    for name, via_x, via_y, number in stack:
        print(f"  V{name[3]} {name} at ( {via_x} {via_y} ), line {number + 1}", flush=True)

    # Write the copy and the lines that the check must print for it
    target = os.path.join(args.out, "removed_stack.def")
    removed = copy_without(args.def_file, target, {via[3] for via in stack})
    if removed != len(STACK_VIAS):
        sys.exit(f"supply_shape_cases: removed {removed} lines, not {len(STACK_VIAS)}")
    expected = [f"missing V{name[3]} via {name} N at ( {via_x} {via_y} )" for name, via_x, via_y, _ in stack]
    expected.append(f"check_supply_shapes: FAILED: {', '.join(f'{NET} V{name[3]}' for name, *_ in stack)} (")
    with open(os.path.join(args.out, "expected.txt"), "w") as output:
        output.write("\n".join(expected) + "\n")
    print(f"supply_shape_cases: wrote {target} and the {len(expected)} lines the check must print to "
          f"{os.path.join(args.out, 'expected.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
