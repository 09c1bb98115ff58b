#!/usr/bin/env python3
"""Pin table of jaleo_me from the final DEF"""

import argparse
import re
import sys
import textwrap

SUPPLIES = ("VDD", "VSS")
GROUPS = {
    "south": ("ref_", "seed_", "src_", "res_", "rec_"),
    "west": ("clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "scan_in", "scan_out", "axil_"),
}


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_pins(path):
    """Return the die size, the signal pins and the supply straps.

    Each pin or strap is (name, direction, layer, x0, y0, x1, y1) in um.
    """
    units = None
    die = None
    text = []
    with open(path) as source:
        in_pins = False
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(value) for value in re.findall(r"-?\d+", line)][:4]
            elif words[:1] == ["PINS"]:
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                text.append(line)
    if units is None or die is None or not text:
        fail(f"{path} has no UNITS, DIEAREA or PINS")
    if die[0] != 0 or die[1] != 0:
        fail(f"the die of {path} does not start at the origin")

    pins = []
    straps = []
    for entry in " ".join(text).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        places = re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name in SUPPLIES:
            if len(places) != 1 or places[0][2] != "N" or not shapes:
                fail(f"supply pin {name} is not one port placed N")
            x, y = int(places[0][0]), int(places[0][1])
            straps += [(name, "inout", layer, (x + int(x0)) / units, (y + int(y0)) / units, (x + int(x1)) / units,
                        (y + int(y1)) / units) for layer, x0, y0, x1, y1 in shapes]
            continue
        if len(places) != 1 or len(shapes) != 1 or places[0][2] != "N":
            fail(f"pin {name} has {len(shapes)} shapes and placements {places}, not one shape placed N")
        x, y = int(places[0][0]), int(places[0][1])
        layer, x0, y0, x1, y1 = shapes[0]
        pins.append((name, direction.group(1).lower() if direction else "", layer,
                     (x + int(x0)) / units, (y + int(y0)) / units, (x + int(x1)) / units, (y + int(y1)) / units))
    if sorted({strap[0] for strap in straps}) != sorted(SUPPLIES):
        fail(f"{path} lacks the supply pins {SUPPLIES}")
    return die[2] / units, die[3] / units, pins, straps


def edge_of(pin, width, height):
    _, _, _, x0, y0, x1, y1 = pin
    if y0 <= 0.0:
        return "south"
    if x0 <= 0.0:
        return "west"
    if x1 >= width:
        return "east"
    if y1 >= height:
        return "north"
    return "inside"


def group_of(name, edge):
    for prefix in GROUPS.get(edge, ()):
        if name == prefix or name.startswith(prefix) and (prefix.endswith("_") or name[len(prefix)] == "["):
            return prefix.rstrip("_") + ("_*" if prefix.endswith("_") else "")
    return name


def table(header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--run", required=True, help="name of the run that made the DEF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if not args.run.strip():
        fail("give the run name, such as RUN=route15")

    print(f"pin_table: reading {args.def_file}", flush=True)
    width, height, pins, straps = read_pins(args.def_file)
    by_edge = {}
    for pin in pins:
        by_edge.setdefault(edge_of(pin, width, height), []).append(pin)
    if set(by_edge) - {"south", "west"}:
        fail(f"pins on the {', '.join(sorted(set(by_edge) - {'south', 'west'}))} side as well")

    # Order each edge along its length
    south = sorted(by_edge.get("south", []), key=lambda pin: pin[3])
    west = sorted(by_edge.get("west", []), key=lambda pin: pin[4])
    layers = sorted({pin[2] for pin in pins})
    sizes = sorted({(round(pin[5] - pin[3], 3), round(pin[6] - pin[4], 3), pin[2]) for pin in pins})

    def paragraph(text):
        return textwrap.wrap(text, 100) + [""]

    lines = [
        f".. Generated by scripts/pin_table.py from the final DEF of run {args.run}; "
        "run make doc-pin-table to rebuild it.",
        "",
        "Pin table",
        "=========",
        "",
    ]
    lines += paragraph(
        f"The tables give every pin of ``jaleo_me`` as placed in the final layout of run {args.run}, so that "
        f"a neighbouring block can abut without reading the LEF. The die is {width:g} x {height:g} um. "
        "Positions are the centre of a pin shape, in um from the lower-left corner of the die. "
        f"There are {len(south)} signal pins on the south edge and {len(west)} on the west edge, and none on "
        "the north and east edges.")
    lines += paragraph(
        "Every signal pin shape touches the die edge and measures (width x height) " + " or ".join(
            f"{across:g} x {along:g} um on {layer}" for across, along, layer in sizes) + ".")
    lines += ["Groups", "------", ""]
    lines += paragraph("Each group of ports lies in one stretch of its edge, in the order below.")
    rows = []
    for edge, ordered, axis in (("south", south, 3), ("west", west, 4)):
        groups = []
        for pin in ordered:
            name = group_of(pin[0], edge)
            if not groups or groups[-1][0] != name:
                groups.append((name, []))
            groups[-1][1].append(pin)
        for name, members in groups:
            centres = [(member[axis] + member[axis + 2]) / 2 for member in members]
            steps = [round(after - before, 3) for before, after in zip(centres, centres[1:])]
            rows.append((edge, f"``{name}``", len(members), f"{centres[0]:.3f}", f"{centres[-1]:.3f}",
                         f"{min(steps):.3f}" if steps else "-"))
    lines += table(("edge", "ports", "pins", "first (um)", "last (um)", "least pitch (um)"), rows)

    for edge, ordered, axis, coordinate in (("South edge", south, 3, "x"), ("West edge", west, 4, "y")):
        lines += ["", edge, "-" * len(edge), "",
                  f"Pins from {'west to east' if axis == 3 else 'south to north'}, with the {coordinate} of their "
                  "centre.", ""]
        rows = [(f"``{pin[0]}``", pin[1], pin[2], f"{(pin[axis] + pin[axis + 2]) / 2:.3f}") for pin in ordered]
        lines += table(("port", "direction", "layer", f"{coordinate} (um)"), rows)

    lines += ["", "Supply straps", "-------------", ""]
    lines += paragraph(
        "The supply pins are vertical M9 straps of ``VDD`` and ``VSS``, listed from west to east with the x of "
        "their centre.")
    rows = [(f"``{strap[0]}``", strap[2], f"{(strap[3] + strap[5]) / 2:.3f}", f"{strap[5] - strap[3]:.3f}",
             f"{strap[4]:.3f}", f"{strap[6]:.3f}") for strap in sorted(straps, key=lambda strap: strap[3])]
    lines += table(("net", "layer", "x (um)", "width (um)", "bottom y (um)", "top y (um)"), rows)

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"pin_table: {len(pins)} pins on {', '.join(layers)}, wrote {args.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
